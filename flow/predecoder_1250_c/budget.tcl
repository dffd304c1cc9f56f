# Tile input budgets on the routed top of revision C, at SS alone on the
# hold round's extraction, as the budget check takes them.
#
# The tile's view times each tile input against the tile's first register
# stage alone, so the repairs before this stage see the top's part of a
# tile input only when the whole path misses the period, and a tile input
# can be over its budget with much slack in the top's own timing. A
# register whose net also drives many loads at the top, such as a band's
# row_parity with the band's read-data selects, can leave its tile pin at
# the end of a long buffer chain.
#
# Here each tile input whose top part is within budget_margin of its budget
# gets a path limit that asks for that margin, and setup repair mends those
# pins alone, by sizing and buffering, with no change to the clock tree.
# The limits go with this session: the next stage reads the top's layout
# constraints again.

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS}
read_db $build/hold/hold.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
file mkdir $build/budget

# The reference pin is picked when the constraints are read, so the
# extraction comes first
read_spef $build/hold/hold.spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]

# Input budgets of revision B's tile for sign-off (ps from the mean clock
# arrival at its registers), and its insertion delay at SS, 121.7 ps from
# its clock pin to that mean (revision B's tile sign-off). The budget check
# reads the same budgets from the tile's interface constraints. The scan
# enable is held at 0 in func, so no path reaches it.
set tile_budgets {
    {state_in*} 500
    {row_index* row_history row_syndrome*} 250
    {row_valid} 270
    {row_parity} 360
    {rst_n config_valid config_write config_address*} 400
    {config_wdata*} 480
    {scan_in*} 460
}
set tile_insertion 121.7
set budget_margin 10

# Top part of each tile input pin: its latest arrival less the mean arrival
# at the tile's registers. Returns {pin part budget mean} for every timed
# pin.
proc tile_input_parts {} {
    set parts {}
    foreach instance [get_cells -filter "ref_name == predecoder_tile" *] {
        set clock_pin [get_pins -of_objects $instance -filter "lib_pin_name == clk"]
        set mean [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2.0 + $::tile_insertion}]
        foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
            set port [get_property $pin lib_pin_name]
            set budget ""
            foreach {patterns value} $::tile_budgets {
                foreach pattern $patterns {
                    if {[string match $pattern $port]} { set budget $value }
                }
            }
            if {$budget eq ""} continue
            set arrivals {}
            foreach edge {rise fall} {
                set arrival [get_property $pin arrival_max_$edge]
                if {[string is double -strict $arrival] && abs($arrival) < 1e20} { lappend arrivals $arrival }
            }
            if {![llength $arrivals]} continue
            lappend parts [list $pin [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}] $budget $mean]
        }
    }
    return $parts
}

proc report_parts {title parts} {
    set worst {}
    foreach one $parts {
        lassign $one pin part budget mean
        set port [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
        if {![dict exists $worst $port] || $part > [lindex [dict get $worst $port] 0]} {
            dict set worst $port [list $part $budget [get_full_name $pin]]
        }
    }
    puts "Tile inputs, $title: worst top part of each port at SS (ps)"
    dict for {port one} $worst {
        lassign $one part budget name
        puts [format "  %-16s %6.1f of %3d, margin %+6.1f at %s" $port $part $budget [expr {$budget - $part}] $name]
    }
}

set period [get_property [get_clocks clk] period]
set parts [tile_input_parts]
report_parts "on the hold round's extraction" $parts

# A limit puts the pin's required time at the mean arrival at the tile's
# registers plus the budget less the margin. The limit takes the place of
# the clock edge in the required time, which keeps the capture clock's
# arrival, the uncertainty and the view's setup time, so it is the period
# less the shift from the view's required time.
set limited {}
foreach one $parts {
    lassign $one pin part budget mean
    if {$part <= $budget - $budget_margin} continue
    set path [find_timing_paths -to $pin -path_delay max]
    set required [get_property $path required]
    set wanted [expr {$mean + $budget - $budget_margin}]
    set_max_delay [expr {$period + $wanted - $required}] -to $pin
    lappend limited [get_full_name $pin]
    puts [format "Limit on %s: top part %.1f ps, budget %d ps, required %.1f ps in place of %.1f" \
        [get_full_name $pin] $part $budget $wanted $required]
}

if {[llength $limited]} {
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -setup_margin 0 -sequence {size buffer} -skip_last_gasp
    detailed_placement
    check_placement
    global_route -end_incremental
    detailed_route -output_drc $build/budget/budget_drc.rpt -verbose 1
    check_antennas -report_file $build/budget/budget_antenna.rpt
    filler_placement $fill_cells
    global_connect
    check_placement
    check_flow_faults
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage $build/budget budget

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/budget/budget.spef
read_spef $build/budget/budget.spef
report_parts "on this stage's extraction" [tile_input_parts]
foreach one [tile_input_parts] {
    lassign $one pin part budget mean
    if {$part > $budget} {
        puts [format "Over budget: %s, top part %.1f ps of %d" [get_full_name $pin] $part $budget]
    }
}
if {[llength $limited]} { unset_path_exceptions -setup -to [get_pins $limited] }
report_stage $build/budget budget
