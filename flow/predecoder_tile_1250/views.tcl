# Tile views of the grade: the 1.06 GHz steps on the grade's netlist and constraints

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder_tile/views.tcl
