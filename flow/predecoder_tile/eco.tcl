# ECO round on the routed tile, timed on extracted wires; gives the final database

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $route_threads
read_corners {SS FF}
read_db $build/route/route.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $build/final

# The routing stage's extraction times the routed tile, since an extraction
# here would drop the router's patches from what is saved below.
read_spef $build/route/route.spef

# A round runs only where extracted timing misses, at either corner
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: setup %.1f ps, hold %.1f ps on the routed tile" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/final/eco_drc.rpt -verbose 1
    filler_placement $fill_cells
    global_connect
    check_placement
    check_flow_faults
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/final $design
check_antennas -report_file $build/final/antenna.rpt

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_stage $build/final $design
