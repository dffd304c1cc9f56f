# Tile clock tree, then repair against the propagated clock

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS FF}
read_db $build/place/place.odb
read_constraints $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers

# The tree's wires go on M4 to M6; M5's resistance is about a third of what
# the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# A balanced tree within clock_skew_limit. The options that bound skew are
# the tool's own, so they come from its hook.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[run_hook clock_tree_options]

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement
check_flow_faults

estimate_parasitics -placement
save_stage $build/clock clock
report_stage $build/clock clock

# Skew and insertion delay at each corner; the top balances against the latter
file delete $build/clock/tree.rpt
foreach corner {SS FF} {
    report_clock_skew -scenes $corner -digits 1 >> $build/clock/tree.rpt
    report_clock_latency -scenes $corner -digits 1 >> $build/clock/tree.rpt
}
