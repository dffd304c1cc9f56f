# Top routing of the grade on M2 to M7, with M8 and M9 left to the supply mesh

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS FF}
read_db $build/clock/clock.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
set_wire_rc -clock -layer M5
file mkdir $build/route

# Global route, which must end without overflow
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -verbose -congestion_report_file $build/route/congestion.rpt
estimate_parasitics -global_routing

# The port budgets' reference pin is picked when the constraints are read,
# so they are read again on the global routes' estimates
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
report_stage $build/route global_route

# Setup repair on the global routes, then route again what moved. Their
# estimates put the tree's latency about 30 ps over the extracted figure at
# FF, so hold waits for the extracted wires of the hold round. The setup
# repair mends hold where its own moves break it, and without a hold margin
# of minus that bias it padded a stream-valid input of band 2 that met hold
# on the extraction, at 42 ps of the top's setup.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -hold_margin -$global_route_hold_bias
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build/route repaired

detailed_route -output_drc $build/route/route_drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# Fill every gap in the rows, the kit's deck wants no empty site
filler_placement $fill_cells
global_connect
check_placement
check_flow_faults

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/route route

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/route.spef
read_spef $build/route/route.spef
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
report_stage $build/route route
report_hold_buffers $build/route/route.summary
