# Top route of the grade: the 1.06 GHz steps on the grade's netlist, tiles and constraints

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder/route.tcl
