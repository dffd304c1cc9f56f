# Top place of revision C: the grade top's steps on revision C's settings

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder_1250/place.tcl
