# ECO round on the grade's top after its hold round, timed on extracted wires; gives the final database

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS FF}
read_db $build/hold/hold.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
file mkdir $build/final

# The hold round's extraction times the top, since an extraction here would
# drop the router's patches from what is saved below. It is read ahead of
# the constraints, which pick the port budgets' reference pin.
read_spef $build/hold/hold.spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

# A round runs where extracted setup falls short of the release's goal, or
# hold is under the margin. The stream-valid inputs come to this round
# with the hold that the routes left them, since the round at FF leaves
# them out. The hold cells of the round before sit on the row inputs, so
# setup is mended by sizing alone and keeps them. Hold is then repaired with
# both corners in view, which takes in the stream-valid inputs that the
# round at FF left out.
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts [format "ECO: setup %.1f ps, hold %.1f ps on the routed top" $setup_slack $hold_slack]
if {$setup_slack < $eco_setup_target || $hold_slack < $hold_margin} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_target -sequence {size vt_swap swap} -skip_buffer_removal
    set_false_path -hold -from [get_ports syndrome_valid*]
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    unset_path_exceptions -hold -from [get_ports syndrome_valid*]

    # A stream-valid input feeds the row counter, whose setup at SS is the
    # top's least, and the row-valid and alignment registers, whose hold at
    # FF is short. Repair put a buffer at the port, ahead of every load, and
    # took 27 ps of setup, so a delay cell goes in front of each register
    # input that misses the margin, one a pass.
    unset_dont_use $hold_delay_cells
    for {set pass 0} {$pass < 3} {incr pass} {
        set late {}
        foreach path [find_timing_paths -from [get_ports syndrome_valid*] -path_delay min \
                -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
            lappend late [get_full_name [get_property $path endpoint]]
        }
        if {![llength $late]} break
        foreach pin $late {
            insert_buffer -buffer_cell [lindex $hold_delay_cells 0] -load_pins [get_pins $pin] \
                -buffer_name stream_hold -net_name stream_hold
        }
        puts "Stream-valid hold, pass $pass: [llength $late] register inputs delayed"
    }
    set_dont_use $hold_delay_cells
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/final/eco_drc.rpt -verbose 1
    check_antennas -report_file $build/final/eco_antenna.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    check_flow_faults
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/final $design

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
report_stage $build/final $design
report_hold_buffers $build/final/$design.summary
