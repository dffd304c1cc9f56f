# Top mode constraints of revision C: the 1.0 top's steps in revision C's folder

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder/modes.tcl
