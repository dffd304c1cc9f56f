# Top of the 1.25 GHz grade: the settings of the 1.06 GHz top, with the
# grade's folder, constraints and tiles

source flow/predecoder/setup.tcl

set build build/predecoder_1250
set sdc_flow constraints/predecoder_1250/flow.sdc
set constraints constraints/predecoder_1250

# A stage whose steps are those of the 1.06 GHz top runs that top's script
# on the settings above, without its own setup line and with the grade's
# constraints.
proc run_stage {script} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
    regsub -all {\[file dirname \[info script\]\]} $text [file dirname $script] text
    regsub -all {constraints/predecoder/} $text "$::constraints/" text
    uplevel #0 $text
}
