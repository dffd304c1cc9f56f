# Flat timing of the top with every tile instance at its own netlist and parasitics, one mode and corner a session

foreach name {FLAT_TOP_RUN FLAT_TILE_RUN FLAT_CONSTRAINTS FLAT_MODE FLAT_CORNER FLAT_OUT FLOW_PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top predecoder
set tile predecoder_tile

set inputs [dict create \
    top_netlist $::env(FLAT_TOP_RUN)/layout/final.v \
    tile_netlist $::env(FLAT_TILE_RUN)/layout/final.v \
    top_spef $::env(FLAT_TOP_RUN)/parasitics/$corner.spef \
    tile_spef $::env(FLAT_TILE_RUN)/parasitics/$corner.spef \
    sdc $::env(FLAT_CONSTRAINTS)/$mode.sdc \
    ram_lib $::env(FLOW_PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib]
if {![info exists ::env(FLOW_LIBS_$corner)]} { error "no Liberty files for the corner $corner" }
set libs $::env(FLOW_LIBS_$corner)
foreach file [concat [dict values $inputs] $libs] {
    if {![file readable $file]} { error "missing input $file" }
}
file mkdir $out

# Netlists
foreach lib $libs { read_liberty $lib }
read_liberty [dict get $inputs ram_lib]
read_verilog [dict get $inputs tile_netlist]
read_verilog [dict get $inputs top_netlist]
link_design $top

# Parasitics, the top's and then each tile instance's under its path
set instances [get_cells -filter "ref_name == $tile" *]
if {[llength $instances] == 0} { error "the top holds no $tile" }
read_spef [dict get $inputs top_spef]
foreach instance $instances {
    read_spef -path [get_full_name $instance] [dict get $inputs tile_spef]
}
report_parasitic_annotation -report_unannotated > $out/annotation.rpt

# Constraints. The port budgets count from the mean clock arrival of the
# registers, which here include those inside the tiles.
set ::clock_tree_built 1
read_sdc [dict get $inputs sdc]
set_propagated_clock [all_clocks]

# A cut period serves the check's own failing case
if {[info exists ::env(FLAT_CLK_PERIOD)] && $::env(FLAT_CLK_PERIOD) ne ""} {
    set period $::env(FLAT_CLK_PERIOD)
    create_clock -name clk -period $period -waveform [list 0 [expr {$period / 2.0}]] [get_ports clk]
    set_propagated_clock [get_clocks clk]
    puts "clk period cut to $period"
}

# Whole design
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $out/hold.rpt
report_tns -digits 1 >> $out/setup.rpt

# Paths that cross a tile's boundary: through its ports, either way
set boundary {}
foreach instance $instances {
    lappend boundary {*}[get_pins -of_objects $instance]
}
report_checks -through $boundary -path_delay max -group_path_count 10 -digits 1 > $out/setup_boundary.rpt
report_checks -through $boundary -path_delay min -group_path_count 10 -digits 1 > $out/hold_boundary.rpt

# Worst slack of each check, with its start and end, over all paths and over the crossing ones
proc worst {side args} {
    set found {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {[llength $found] == 0 || $slack < [lindex $found 0]} {
            set found [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    return $found
}

# A release goal on setup, above the zero of the limit, where one is set. It
# is judged on the slack as printed, to 0.1 ps.
set setup_goal ""
if {[info exists ::env(FLAT_SETUP_GOAL_PS)]} { set setup_goal $::env(FLAT_SETUP_GOAL_PS) }
if {$setup_goal ne "" && ![string is double -strict $setup_goal]} { error "FLAT_SETUP_GOAL_PS is not a number: $setup_goal" }

set failed 0
set summary [open $out/summary.txt w]
foreach check {setup hold} side {max min} {
    set all [worst $side]
    set crossing [worst $side -through $boundary]
    if {[llength $all] == 0 || [llength $crossing] == 0} {
        set lines [list "FAIL $mode $corner $check: no timed path found"]
    } else {
        set verdict [expr {[lindex $all 0] >= 0 ? "PASS" : "FAIL"}]
        set lines [list [format "%s %s %s %s worst %.1f ps, %s to %s" $verdict $mode $corner $check {*}$all] \
            [format "     %s %s %s across the tile boundary %.1f ps, %s to %s" $mode $corner $check {*}$crossing]]
        if {$check eq "setup" && $setup_goal ne ""} {
            set shown [format %.1f [lindex $all 0]]
            lappend lines [format "%s %s %s setup goal: worst %s ps, at least %+.1f ps" \
                [expr {$shown >= $setup_goal ? "PASS" : "FAIL"}] $mode $corner $shown $setup_goal]
        }
    }
    incr failed [llength [lsearch -all $lines FAIL*]]
    foreach line $lines {
        puts $line
        puts $summary $line
    }
}
close $summary
if {$failed} { exit 1 }
