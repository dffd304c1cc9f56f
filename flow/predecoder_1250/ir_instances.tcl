# Drop of the grade's routed top at every tile instance: the 1.06 GHz steps on the grade's database and tiles

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder/ir_instances.tcl
