# Tile place of revision B: the grade tile's steps on revision B's settings

source [file join [file dirname [info script]] setup.tcl]
run_stage flow/predecoder_tile_1250/place.tcl
