# Hold round on the routed top of the grade, timed at FF alone

source [file join [file dirname [info script]] setup.tcl]

# Sign-off times each corner in a session of its own, and picks the port
# budgets' reference register at that corner, so hold is repaired the same
# way, at FF alone on the routed top's extraction
read_corners {FF}
read_db $build/route/route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
file mkdir $build/hold

# The reference pin is picked when the constraints are read, so the
# extraction comes first
read_spef $build/route/route.spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

set hold_slack [sta::worst_slack -min]
puts [format "Hold at FF: %.1f ps on the routed top" $hold_slack]
if {$hold_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    # The stream-valid inputs fan out to the band's row counter and
    # alignment logic, whose setup at SS this session cannot see, so this
    # round leaves their hold to the repairs of the sessions with both
    # corners.
    set_false_path -hold -from [get_ports syndrome_valid*]
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only

    # Sign-off read the row inputs' hold within about a picosecond of this
    # session, but the scan path into a tile's scan_in 3 ps under it, so the
    # other ends get the wider margin
    set_false_path -hold -from [get_ports syndrome_data*]
    repair_timing -hold -hold_margin $hold_margin_other -hold_missed_only
    unset_path_exceptions -hold -from [get_ports syndrome_data*]
    set_dont_use $hold_delay_cells
    unset_path_exceptions -hold -from [get_ports syndrome_valid*]
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/hold/hold_drc.rpt -verbose 1
    check_antennas -report_file $build/hold/hold_antenna.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    check_flow_faults
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/hold hold

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/hold/hold.spef
read_spef $build/hold/hold.spef
report_stage $build/hold hold
report_hold_buffers $build/hold/hold.summary
