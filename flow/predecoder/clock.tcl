# Top clock trees, ring-buffer macros on early taps, repair against the propagated clocks

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS FF}
read_db $build/place/place.odb
read_constraints $sdc_flow
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
set block [ord::get_db_block]

# The tree's wires go on M4 to M6; M5's resistance is about a third of what
# the platform assumes for clock wires.
set_wire_rc -clock -layer M5

# The macros come off the tree while it is built. The builder would put them
# on a branch of their own, balanced to the registers, and every macro input
# would then need about 50 ps of hold buffers.
set ram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $ram_master} continue
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend ram_clock_pins $pin
}

# The tiles' clock pins carry their own insertion delay in their timing
# views, and the builder balances them against the top's registers with it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew_limit
estimate_parasitics -placement

# Buffers and inverters of a clock's tree, from its port down to the sinks,
# each with its output pin
proc tree_drivers {port} {
    set drivers {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend drivers [list $inst $output]
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return $drivers
}

proc pin_name {iterm} { return [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc arrival {iterm} { get_property [get_pins [pin_name $iterm]] arrival_max_rise }

# Mean arrival at the top's own registers on clk, at the slow corner
set sum 0.0
set count 0
foreach driver [tree_drivers clk] {
    foreach iterm [[[lindex $driver 1] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [$master isSequential]} {
            set sum [expr {$sum + [arrival $iterm]}]
            incr count
        }
    }
}
set register_arrival [expr {$sum / $count}]
puts [format "Clock tree: %d registers on clk, mean arrival %.1f ps at SS" $count $register_arrival]

# A pair's two macros share a buffer in their channel, fed from the tree net
# that brings their clock closest to ram_clock_lead ahead of the registers.
# The candidates are the nets near the pair whose drivers lie ahead of that
# by about the buffer and a picosecond a micron of wire, and each is tried
# on estimated wires.
set ram_buffer [[ord::get_db] findMaster $ram_clock_buffer]
set target [expr {$register_arrival - $ram_clock_lead}]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach driver [tree_drivers clk] {
    lassign $driver inst output
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [arrival $output] $x $y]
}
set pairs {}
foreach pin $ram_clock_pins {
    regexp {(\d+)} [[$pin getInst] getName] -> band
    dict lappend pairs $band $pin
}
set trials {}
dict for {band pins} $pairs {
    set x 0
    set y 0
    foreach pin $pins {
        set box [$pin getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
    }
    set buffer [odb::dbInst_create $block $ram_buffer ram_clock_buffer_$band]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ram_clock_$band]
    [$buffer findITerm Y] connect $output
    foreach pin $pins { $pin connect $output }
    set candidates {}
    foreach tap $taps {
        lassign $tap net time tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$time > $target - 15 || $distance > $ram_tap_reach} continue
        lappend candidates [list [expr {abs($time + 25 + $distance - $target)}] $net]
    }
    dict set trials $band [lmap candidate [lsort -real -index 0 $candidates] { lindex $candidate 1 }]
}

set best {}
for {set round 0} {$round < $ram_tap_trials} {incr round} {
    dict for {band nets} $trials {
        if {$round >= [llength $nets]} continue
        set input [[$block findInst ram_clock_buffer_$band] findITerm A]
        $input disconnect
        $input connect [lindex $nets $round]
    }
    estimate_parasitics -placement
    dict for {band nets} $trials {
        if {$round >= [llength $nets]} continue
        set miss 0.0
        foreach pin [dict get $pairs $band] { set miss [expr {max($miss, abs([arrival $pin] - $target))}] }
        if {![dict exists $best $band] || $miss < [lindex [dict get $best $band] 0]} {
            dict set best $band [list $miss [lindex $nets $round]]
        }
    }
}
dict for {band choice} $best {
    set input [[$block findInst ram_clock_buffer_$band] findITerm A]
    $input disconnect
    $input connect [lindex $choice 1]
}

# On the chosen net, the buffer's size trims the lead
set sizes {}
foreach size [concat $ram_clock_buffer $ram_clock_buffer_sizes] {
    dict for {band choice} $best { [$block findInst ram_clock_buffer_$band] swapMaster [[ord::get_db] findMaster $size] }
    estimate_parasitics -placement
    dict for {band choice} $best {
        set miss 0.0
        foreach pin [dict get $pairs $band] { set miss [expr {max($miss, abs([arrival $pin] - $target))}] }
        if {![dict exists $sizes $band] || $miss < [lindex [dict get $sizes $band] 0]} { dict set sizes $band [list $miss $size] }
    }
}
dict for {band size} $sizes {
    [$block findInst ram_clock_buffer_$band] swapMaster [[ord::get_db] findMaster [lindex $size 1]]
}
estimate_parasitics -placement
dict for {band pins} $pairs {
    foreach pin $pins {
        puts [format "Macro %s on %s: clock at %.1f ps, %.1f ps ahead of the registers" [[$pin getInst] getName] \
            [[lindex [dict get $best $band] 1] getName] [arrival $pin] [expr {$register_arrival - [arrival $pin]}]]
    }
}

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again. The platform's wire values
# would come back with read_constraints, so only the SDC is read.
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
report_hold_buffers $build/clock/clock.summary

file delete $build/clock/tree.rpt
foreach corner {SS FF} {
    report_clock_skew -corner $corner -digits 1 >> $build/clock/tree.rpt
    report_clock_latency -corner $corner -digits 1 >> $build/clock/tree.rpt
}
