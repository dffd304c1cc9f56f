# Metal-only fix of the grade's tile: the steps of the grade's top on the tile's settings

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder_1250/metal.tcl
