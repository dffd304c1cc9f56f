# Drop of the grade's routed top at every tile instance: the 1.06 GHz steps on the grade's database and tiles

source [file join [file dirname [info script]] setup.tcl]

# The 1.06 GHz steps read the database in the final folder of the build
# folder. IR_LAYOUT names the final folder under check, release 1.4's or
# that of a metal revision made on it.
if {![info exists ::env(IR_LAYOUT)] || [file tail $::env(IR_LAYOUT)] ne "final"} {
    error "IR_LAYOUT must name the final folder of the top under check"
}
set build [file dirname $::env(IR_LAYOUT)]
run_stage flow/predecoder/ir_instances.tcl
