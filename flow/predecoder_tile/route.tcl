# Tile routing on M2 to M6, with M7 left to the top's stream wires

source [file join [file dirname [info script]] setup.tcl]

set_thread_count $route_threads
read_corners {SS FF}
read_db $build/clock/clock.odb
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
file mkdir $build/route

# The router writes a congestion report only where overflow remains, and
# the flow stops there rather than leave it to detailed routing.
proc stop_on_overflow {report} {
    if {[file exists $report] && [file size $report] > 0} { error "global route left overflow, see $report" }
}

# Global route
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
file delete $build/route/congestion.rpt $build/route/congestion_repair.rpt
global_route -verbose -congestion_iterations 100 -congestion_report_file $build/route/congestion.rpt
stop_on_overflow $build/route/congestion.rpt
estimate_parasitics -global_routing
report_stage $build/route global_route

# Repair on the global routes, then route again what moved
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
stop_on_overflow $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_stage $build/route repaired

detailed_route -output_drc $build/route/route_drc.rpt -verbose 1
check_antennas -report_file $build/route/antenna.rpt

# Fill cells in every gap of the rows, as the kit's deck asks
filler_placement $fill_cells
global_connect
check_placement
check_flow_faults

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/route route

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/route/route.spef
read_spef $build/route/route.spef
report_stage $build/route route
