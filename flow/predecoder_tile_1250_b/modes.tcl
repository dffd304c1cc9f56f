# Tile modes of revision B: the grade tile's steps on revision B's settings,
# from revision B's sign-off constraints, whose scan and write-back budgets
# come from revision B's top

source [file join [file dirname [info script]] setup.tcl]
set constraints constraints/predecoder_tile_1250_b/signoff
run_stage flow/predecoder_tile_1250/modes.tcl
