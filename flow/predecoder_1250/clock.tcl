# Top clock trees of the grade, ring-buffer macros and row registers on early taps, repair against the propagated clocks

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

# The row registers come off as well, and are hung on taps ahead of the
# other registers in groups along each band's row (Specification, Clock
# trees). Each group is a run of neighbours from west to east.
set row_pins {}
foreach inst [$block getInsts] {
    if {![string match $early_row_pattern [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    regexp {g_band\\?\[(\d+)} [$inst getName] -> band
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    dict lappend row_pins $band [list $x $pin]
    $pin disconnect
}
set row_groups {}
dict for {band members} $row_pins {
    set members [lsort -integer -index 0 $members]
    for {set first 0} {$first < [llength $members]} {incr first $row_group_size} {
        set group [lmap member [lrange $members $first [expr {$first + $row_group_size - 1}]] { lindex $member 1 }]
        dict set row_groups ${band}_[expr {$first / $row_group_size}] $group
    }
}

# With row_groups_by_bit set, a group is a run of row bits instead, the
# same run that the scan stitching gives one chain, so that no chain hops
# between the taps of two groups. The placer keeps the bits in order along
# the row, so a group is still a run of neighbours.
if {[info exists row_groups_by_bit] && $row_groups_by_bit} {
    set row_groups {}
    dict for {band members} $row_pins {
        foreach member $members {
            set pin [lindex $member 1]
            if {![regexp {row_syndrome\\?\[(\d+)\\?\]} [[$pin getInst] getName] -> bit]} {
                error "row register [[$pin getInst] getName] has no bit index"
            }
            dict lappend row_groups ${band}_[expr {$bit / $row_group_size}] $pin
        }
    }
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

# A group of early sinks shares a buffer at its centre: the two macros of a
# band's pair, or a run of row registers. The buffer is fed from the tree
# net that brings the group's clock closest to its target. The candidates
# are the nets near the group whose drivers lie ahead of the target by about
# the buffer and a picosecond a micron of wire, and each is tried on
# estimated wires. On the chosen net, the buffer's size trims the lead.
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach driver [tree_drivers clk] {
    lassign $driver inst output
    lassign [$inst getLocation] x y
    lappend taps [list [$output getNet] [arrival $output] $x $y]
}

proc group_miss {group} {
    set miss 0.0
    foreach pin [dict get $group pins] { set miss [expr {max($miss, abs([arrival $pin] - [dict get $group target]))}] }
    return $miss
}

proc hang_groups {groups} {
    set block [ord::get_db_block]
    set trials {}
    dict for {name group} $groups {
        set pins [dict get $group pins]
        set x 0
        set y 0
        foreach pin $pins {
            set box [$pin getBBox]
            incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $pins]}]
            incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $pins]}]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex [dict get $group sizes] 0]] [dict get $group buffer]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block [dict get $group net]]
        [$buffer findITerm Y] connect $output
        foreach pin $pins { $pin connect $output }
        set target [dict get $group target]
        set candidates {}
        foreach tap $::taps {
            lassign $tap net time tap_x tap_y
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($::dbu)}]
            if {$time > $target - 15 || $distance > $::ram_tap_reach} continue
            lappend candidates [list [expr {abs($time + 25 + $distance - $target)}] $net]
        }
        if {![llength $candidates]} { error "no clock tap within reach of $name" }
        dict set trials $name [lmap candidate [lsort -real -index 0 $candidates] { lindex $candidate 1 }]
    }

    set best {}
    for {set round 0} {$round < $::ram_tap_trials} {incr round} {
        dict for {name nets} $trials {
            if {$round >= [llength $nets]} continue
            set input [[$block findInst [dict get $groups $name buffer]] findITerm A]
            $input disconnect
            $input connect [lindex $nets $round]
        }
        estimate_parasitics -placement
        dict for {name nets} $trials {
            if {$round >= [llength $nets]} continue
            set miss [group_miss [dict get $groups $name]]
            if {![dict exists $best $name] || $miss < [lindex [dict get $best $name] 0]} {
                dict set best $name [list $miss [lindex $nets $round]]
            }
        }
    }
    dict for {name choice} $best {
        set input [[$block findInst [dict get $groups $name buffer]] findITerm A]
        $input disconnect
        $input connect [lindex $choice 1]
    }

    set chosen {}
    foreach index {0 1 2 3 4 5} {
        set tried 0
        dict for {name group} $groups {
            set sizes [dict get $group sizes]
            if {$index >= [llength $sizes]} continue
            [$block findInst [dict get $group buffer]] swapMaster [[ord::get_db] findMaster [lindex $sizes $index]]
            set tried 1
        }
        if {!$tried} break
        estimate_parasitics -placement
        dict for {name group} $groups {
            set sizes [dict get $group sizes]
            if {$index >= [llength $sizes]} continue
            set miss [group_miss $group]
            if {![dict exists $chosen $name] || $miss < [lindex [dict get $chosen $name] 0]} {
                dict set chosen $name [list $miss [lindex $sizes $index]]
            }
        }
    }
    dict for {name size} $chosen {
        [$block findInst [dict get $groups $name buffer]] swapMaster [[ord::get_db] findMaster [lindex $size 1]]
    }
    estimate_parasitics -placement

    # The tree's levels lie 30 to 50 ps apart, so a group that still lands
    # well ahead of its target gets buffers in front of its own, one a pass,
    # each sized as above.
    set delayed {}
    for {set pass 0} {$pass < $::clock_delay_passes} {incr pass} {
        set added {}
        dict for {name group} $groups {
            set times [lmap pin [dict get $group pins] { arrival $pin }]
            set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            if {$mean > [dict get $group target] - $::clock_group_trim} continue
            set buffer [$block findInst [dict get $group buffer]]
            set input [$buffer findITerm A]
            set tap [$input getNet]
            set delay [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $::clock_delay_sizes 0]] [dict get $group buffer]_delay$pass]
            $delay setLocation {*}[$buffer getLocation]
            $delay setPlacementStatus PLACED
            $input disconnect
            [$delay findITerm A] connect $tap
            set net [odb::dbNet_create $block [dict get $group net]_delay$pass]
            [$delay findITerm Y] connect $net
            $input connect $net
            dict set added $name $delay
            dict lappend delayed $name $delay
        }
        if {![dict size $added]} break
        set trimmed {}
        foreach size $::clock_delay_sizes {
            dict for {name delay} $added { $delay swapMaster [[ord::get_db] findMaster $size] }
            estimate_parasitics -placement
            dict for {name delay} $added {
                set miss [group_miss [dict get $groups $name]]
                if {![dict exists $trimmed $name] || $miss < [lindex [dict get $trimmed $name] 0]} { dict set trimmed $name [list $miss $size] }
            }
        }
        dict for {name size} $trimmed { [dict get $added $name] swapMaster [[ord::get_db] findMaster [lindex $size 1]] }
        estimate_parasitics -placement
    }
    dict for {name choice} $best {
        set group [dict get $groups $name]
        set times [lmap pin [dict get $group pins] { arrival $pin }]
        puts [format "Clock group %s on %s%s: %d sinks at %.1f to %.1f ps, target %.1f ps" $name [[lindex $choice 1] getName] \
            [expr {[dict exists $delayed $name] ? " through [llength [dict get $delayed $name]] more" : ""}] \
            [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [dict get $group target]]
    }
}

set pairs {}
foreach pin $ram_clock_pins {
    regexp {(\d+)} [[$pin getInst] getName] -> band
    dict lappend pairs $band $pin
}
set groups {}
dict for {band pins} $pairs {
    dict set groups ram_$band buffer ram_clock_buffer_$band
    dict set groups ram_$band net ram_clock_$band
    dict set groups ram_$band target [expr {$register_arrival - $ram_clock_lead}]
    dict set groups ram_$band sizes [concat $ram_clock_buffer $ram_clock_buffer_sizes]
    dict set groups ram_$band pins $pins
}
dict for {name pins} $row_groups {
    dict set groups row_$name buffer row_clock_buffer_$name
    dict set groups row_$name net row_clock_$name
    dict set groups row_$name target [expr {$register_arrival - $row_clock_lead}]
    dict set groups row_$name sizes $row_clock_buffer_sizes
    dict set groups row_$name pins $pins
}
hang_groups $groups

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again. The platform's wire values
# would come back with read_constraints, so only the SDC is read.
set ::clock_tree_built 1
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# With port_skew_target set, a port register whose clock arrives more than
# the target after the mean of the port registers gets a larger buffer on
# its clock path: each pass takes the slowest buffer ahead of a late
# register and gives it the next size of port_skew_sizes. Sign-off holds
# every port register within 40 ps of that mean. The port registers are
# those on a path from a stream input or to an event output, the row
# registers left out, as sign-off counts them.
proc port_register_clocks {} {
    set pins {}
    foreach paths [list [find_timing_paths -from [get_ports syndrome_*] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] \
        [find_timing_paths -to [get_ports event_*] -path_delay max -group_path_count 100000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint]] {
        foreach path $paths {
            foreach end {startpoint endpoint} {
                set cell [get_cells -quiet -of_objects [get_property $path $end]]
                if {$cell eq "" || [string match $::early_row_pattern [get_full_name $cell]]} continue
                set pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {$pin ne ""} { dict set pins [get_full_name $pin] 1 }
            }
        }
    }
    return [dict keys $pins]
}

proc clock_path_buffers {pin_name} {
    set buffers {}
    set pin [get_pins $pin_name]
    while 1 {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} break
        set cell [get_cells -of_objects $driver]
        if {![regexp {^BUF} [get_property $cell ref_name]]} break
        lappend buffers [get_full_name $cell]
        set pin [get_pins [get_full_name $cell]/A]
    }
    return $buffers
}

if {[info exists port_skew_target]} {
    set port_clocks [port_register_clocks]
    for {set pass 0} {$pass < $port_skew_passes} {incr pass} {
        set times [lmap pin $port_clocks { get_property [get_pins $pin] arrival_max_rise }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set worst [expr {[tcl::mathfunc::max {*}$times] - $mean}]
        puts [format "Port skew, pass %d: %d port registers, latest %.1f ps after their mean" $pass [llength $port_clocks] $worst]
        if {$worst <= $port_skew_target} break
        set slowest ""
        set slowest_delay 0
        foreach pin $port_clocks time $times {
            if {$time - $mean <= $port_skew_target} continue
            foreach name [clock_path_buffers $pin] {
                set buffer [$block findInst $name]
                if {$buffer eq "NULL"} continue
                set size [lsearch $port_skew_sizes [[$buffer getMaster] getName]]
                if {$size < 0 || $size == [llength $port_skew_sizes] - 1} continue
                set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] \
                    - [get_property [get_pins $name/A] arrival_max_rise]}]
                if {$delay > $slowest_delay} {
                    set slowest $buffer
                    set slowest_delay $delay
                }
            }
        }
        if {$slowest eq ""} break
        set size [lindex $port_skew_sizes [expr {[lsearch $port_skew_sizes [[$slowest getMaster] getName]] + 1}]]
        puts [format "Port skew: %s, %.1f ps, from %s to %s" [$slowest getName] $slowest_delay [[$slowest getMaster] getName] $size]
        $slowest swapMaster [[ord::get_db] findMaster $size]
        estimate_parasitics -placement
    }
}

# With scan_order_by_leaf set, each chain's main-tree flops are stitched
# again now that the tree stands (Specification, Scan order by clock group):
# the flops of one leaf net in a run, and the leaves from the latest-clocked
# to the earliest, so that the chain steps from a later clock to an earlier
# one wherever it changes leaf. Two flops on different leaves a micron
# apart can differ by 10 to 19 ps at FF once the derate of their unshared
# clock path counts, which no order by place can see. The row group stays
# last, and a buffer that repair put on an old scan net and that now drives
# nothing goes.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_input_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} { return [$other getInst] }
    }
    return ""
}

if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
    set file [open $build/place/chains.tsv]
    set chains [split [string trim [read $file]] \n]
    close $file
    set loose {}
    set leaf_count 0
    foreach line $chains {
        set fields [split $line \t]
        set net [$block findNet [lindex $fields 0]]
        if {$net eq "NULL"} { error "scan order: no net [lindex $fields 0]" }
        set leaves {}
        set rows {}
        foreach unit [lrange $fields 2 end] {
            set insts [lmap name [split $unit ,] { $block findInst $name }]
            if {"NULL" in $insts} { error "scan order: a flop of $unit is gone" }
            if {[string match $early_row_pattern [[lindex $insts 0] getName]]} {
                lappend rows $insts
                continue
            }
            dict lappend leaves [[[lindex $insts 0] findITerm CLK] getNet] $insts
        }
        if {![llength $rows]} { error "scan order: chain [lindex $fields 1] has no row group" }

        # Leaves, latest first, and within a leaf the nearest flop next
        set ordered [lsort -real -decreasing -index 0 [lmap leaf [dict keys $leaves] {
            list [arrival [[lindex [dict get $leaves $leaf] 0 0] findITerm CLK]] $leaf
        }]]
        incr leaf_count [llength $ordered]
        lassign [centre [lindex [dict get $leaves [lindex $ordered 0 1]] 0 0]] x y
        set order {}
        foreach entry $ordered {
            set left [dict get $leaves [lindex $entry 1]]
            while {[llength $left]} {
                set best 0
                set best_distance {}
                for {set index 0} {$index < [llength $left]} {incr index} {
                    lassign [centre [lindex $left $index 0]] unit_x unit_y
                    set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
                    if {$best_distance eq "" || $distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                }
                lappend order [lindex $left $best]
                lassign [centre [lindex $left $best end]] x y
                set left [lreplace $left $best $best]
            }
        }

        foreach unit [concat $order [lrange $rows 0 0]] {
            foreach inst $unit {
                set scan_in [$inst findITerm SI]
                set driver [scan_input_driver $scan_in]
                if {$driver ne ""} { lappend loose $driver }
                $scan_in disconnect
                $scan_in connect $net
                set net [scan_output_net $inst QN]
            }
        }
    }

    # Buffers left without loads, from the scan input back
    set removed 0
    while {[llength $loose]} {
        set buffer [lindex $loose 0]
        set loose [lrange $loose 1 end]
        set output [[$buffer findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getITerms]] + [llength [$output getBTerms]] > 1} continue
        set input [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL"} { odb::dbNet_destroy $output }
        incr removed
        if {$input ne "NULL"} {
            foreach other [$input getITerms] {
                if {[$other isOutputSignal] && [regexp {^BUF} [[[$other getInst] getMaster] getName]]} { lappend loose [$other getInst] }
            }
        }
    }
    puts "Scan order: [llength $chains] chains stitched again over $leaf_count leaves, $removed loose buffers removed"
    estimate_parasitics -placement
}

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
