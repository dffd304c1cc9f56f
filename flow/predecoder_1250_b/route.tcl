# Top route of revision B: the grade top's steps on revision B's settings

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder_1250/route.tcl
