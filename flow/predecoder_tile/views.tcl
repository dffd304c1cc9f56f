# Tile abstract and the timing view of one corner, from the latest stage

source [file join [file dirname [info script]] setup.tcl]

set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
read_views $corner
read_db $build/$stage/$stage.odb
read_constraints constraints/predecoder_tile/views.sdc
estimate_parasitics -placement

file mkdir $build/views
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "SS"} { write_abstract_lef -bloat_occupied_layers $build/views/$design.lef }
