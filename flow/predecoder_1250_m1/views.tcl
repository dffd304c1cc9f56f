# Top views of metal revision 1: the grade top's steps on the revision's database

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder/views.tcl
