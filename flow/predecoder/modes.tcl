# Constraints of one mode on the routed top, written out as the timer reads them

source [file join [file dirname [info script]] setup.tcl]

# The port budgets count from the register whose clock arrives nearest the
# mean, which the timer picks on the extracted top at the slow corner
set mode $::env(VIEW_MODE)
read_views SS
read_blocks SS
read_db $build/final/$design.odb
read_spef $build/views/${design}_SS.spef

set ::clock_tree_built 1
read_constraints constraints/predecoder/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $build/views/${design}_$mode.sdc
