# Release 1.1 ECO on the routed 1.0 top: the overflow counts

source flow/predecoder/setup.tcl
set start build/predecoder/final
set build build/predecoder_eco
set edits $build/eco/edits.tsv

read_corners {SS FF}
read_db $start/$design.odb
read_spef -corner SS $start/$design.spef
read_spef -corner FF $start/$design.spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
run_hook before_repair
set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $build/eco

# Start state: the names of the 1.0 cells and nets, and the cells that
# already drive nothing, so that the sweep below leaves those alone
set start_insts [dict create]
foreach inst [$block getInsts] { dict set start_insts [$inst getName] 1 }
set start_nets [dict create]
foreach net [$block getNets] { dict set start_nets [$net getName] 1 }

proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0} { return 0 }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} { return 0 }
        }
    }
    return [expr {$outputs > 0}]
}

proc is_logic {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    return [expr {![regexp {^(SDF|DFF|TAP|FILLER|DECAP|TIE)} [$master getName]]}]
}

set idle_before {}
foreach inst [$block getInsts] {
    if {[is_logic $inst] && [drives_nothing $inst]} { lappend idle_before [$inst getName] }
}
puts "ECO: [llength $idle_before] cells of 1.0 drive nothing before the edits"

remove_fillers
set_wire_rc -clock -layer M5
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Edits from the cone list. A net is named by a pin of the database, a port,
# or as a new net of the ECO.
set touched [dict create]
proc edit_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            set net [$block findNet [lindex $args 0]]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block [lindex $args 0]] }
        }
        pin {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "ECO: no cell $name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "ECO: $name/$pin is not connected" }
        }
        port {
            set net [[$block findBTerm [lindex $args 0]] getNet]
        }
        default { error "ECO: unknown net reference $kind" }
    }
    return $net
}

proc note_touched {net} {
    if {[dict exists $::start_nets [$net getName]]} { dict set ::touched [$net getName] 1 }
}

set new_cells {}
set new_registers {}
set new_loads [dict create]
set reconnected {}
set file [open $edits]
foreach line [split [read $file] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {
            lassign $fields - name master
            set scan [regsub ^$plain_flop\$ $master $scan_flop]
            set inst [odb::dbInst_create $block [$db findMaster $scan] $name]
            lappend new_cells $inst
            lappend new_registers $inst
        }
        cell {
            lassign $fields - name master
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "ECO: cannot create $name of $master" }
            lappend new_cells $inst
        }
        connect - reconnect {
            set iterm [[$block findInst [lindex $fields 1]] findITerm [lindex $fields 2]]
            if {[lindex $fields 0] eq "reconnect"} {
                note_touched [$iterm getNet]
                $iterm disconnect
                lappend reconnected [lindex $fields 1]
            }
            set net [edit_net {*}[lrange $fields 3 end]]
            note_touched $net
            $iterm connect $net
            if {[dict exists $start_nets [$net getName]] && [lindex $fields 0] eq "connect"} {
                dict lappend new_loads [$net getName] [list [lindex $fields 1] [lindex $fields 2]]
            }
        }
        default { error "ECO: cannot read the edit '$line'" }
    }
}
close $file
puts "ECO: [llength $new_cells] cells added, [llength $new_registers] of them registers, [llength $reconnected] registers reconnected"

# Sweep: gates that the reconnection left driving nothing, back to the
# first gate that still drives something
set removed {}
set idle [dict create]
foreach name $idle_before { dict set idle $name 1 }
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[dict exists $idle [$inst getName]] || ![is_logic $inst]} continue
        if {[drives_nothing $inst]} { lappend dead $inst }
    }
    if {$dead eq ""} break
    foreach inst $dead {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { note_touched $net }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
    }
}
set file [open $build/eco/removed.txt w]
puts $file [join [lsort $removed] \n]
close $file
puts "ECO: [llength $removed] cells removed as dead"

# Placement of the new cells alone, by the global placer with every 1.0
# cell locked where it stands
set is_new [dict create]
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $is_new [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
global_placement -density $place_density
set places [dict create]
foreach inst $new_cells { dict set places [$inst getName] [$inst getLocation] }

# Taps: where a new load lies away from every pin of the 1.0 net that it
# joins, a buffer at the nearest of those pins takes the new loads, so that
# the 1.0 net keeps its length and its driver one more input only
proc pin_place {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set tap_reach [expr {15 * [$block getDbUnitsPerMicron]}]
set tap_buffer BUFx2_ASAP7_75t_R
set taps 0
dict for {name loads} $new_loads {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set old_pins {}
    set new_pins {}
    foreach iterm [$net getITerms] {
        if {[dict exists $is_new [[$iterm getInst] getName]]} { lappend new_pins $iterm } else { lappend old_pins [pin_place $iterm] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend old_pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {$new_pins eq ""} continue
    set far 0
    set sx 0
    set sy 0
    foreach iterm $new_pins {
        set here [pin_place $iterm]
        set nearest [lindex [lsort -integer [lmap pin $old_pins { distance $pin $here }]] 0]
        if {$nearest > $tap_reach} { set far 1 }
        set sx [expr {$sx + [lindex $here 0]}]
        set sy [expr {$sy + [lindex $here 1]}]
    }
    if {!$far} continue
    set centre [list [expr {$sx / [llength $new_pins]}] [expr {$sy / [llength $new_pins]}]]
    set best [lindex $old_pins 0]
    foreach pin $old_pins { if {[distance $pin $centre] < [distance $best $centre]} { set best $pin } }
    set tap [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_tap_$taps]
    set output [odb::dbNet_create $block eco_tap_net_$taps]
    foreach iterm $new_pins {
        $iterm disconnect
        $iterm connect $output
    }
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $output
    $tap setLocation [expr {int([lindex $best 0])}] [expr {int([lindex $best 1])}]
    $tap setPlacementStatus PLACED
    lappend new_cells $tap
    dict set is_new [$tap getName] 1
    dict set places [$tap getName] [$tap getLocation]
    incr taps
}
puts "ECO: $taps taps on 1.0 nets"

# Clock: each band's count flops get a leaf buffer of their own, a copy of
# the 1.0 leaf nearest them, placed beside it and driven from its parent net.
# The parent so gains one pin and almost no wire, which keeps the clock of
# the 1.0 registers as it was, and takes at most two such buffers. The new
# leaf net runs to the flops, and the parents keep their 1.0 wires.
set clock_buffers_per_parent 2
proc leaf_buffers {} {
    set leaves {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match *_clk [$net getName]] || [string match *reg_clk [$net getName]]} continue
        set driver ""
        set flops 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
        }
        if {$driver ne "" && $flops > 0 && [string match BUF* [[$driver getMaster] getName]]} { lappend leaves $driver }
    }
    return $leaves
}

set groups [dict create]
foreach inst $new_registers {
    regexp {overflow_count\\\[(\d+)\\\]} [$inst getName] -> bit
    dict lappend groups [expr {$bit / 16}] $inst
}
set leaves [leaf_buffers]
set new_clock_buffers {}
set parent_uses [dict create]
dict for {band flops} $groups {
    set sx 0
    set sy 0
    foreach inst $flops {
        lassign [dict get $places [$inst getName]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    set nearest ""
    foreach leaf $leaves {
        foreach iterm [$leaf getITerms] { if {[$iterm isInputSignal]} { set input [$iterm getNet] } }
        if {[dict exists $parent_uses [$input getName]] && [dict get $parent_uses [$input getName]] >= $clock_buffers_per_parent} continue
        if {$nearest eq "" || [distance [$leaf getLocation] $centre] < [distance [$nearest getLocation] $centre]} {
            set nearest $leaf
            set parent $input
        }
    }
    dict incr parent_uses [$parent getName]
    set buffer [odb::dbInst_create $block [$nearest getMaster] eco_clock_buffer_$band]
    set net [odb::dbNet_create $block eco_clock_$band]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $parent } elseif {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    note_touched $parent
    foreach inst $flops { [$inst findITerm CLK] connect $net }
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend new_clock_buffers $buffer
    dict set is_new [$buffer getName] 1
    puts [format "ECO: clock of band %s from %s beside %s, %.1f um from the flops" $band [$parent getName] [$nearest getName] [expr {[distance [$nearest getLocation] $centre] / 1000.0}]]
}

# Scan: each band's flops go into the chain of the nearest 1.0 core-clock
# scan flop, between it and the next flop of its chain, nearest first
proc chain_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set found ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            if {$found ne ""} { return "" }
            set found $iterm
        }
    }
    return $found
}

# Chain of every 1.0 scan flop, from each chain's input port forward. The
# next link of a chain hangs on the net of the one before, or behind port,
# hold or repair buffers on it.
proc next_link {net} {
    set front [list $net]
    for {set depth 0} {$depth < 6 && $front ne ""} {incr depth} {
        set later {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return [list $inst [[$inst findITerm QN] getNet]] }
                if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
                    return [list "" [[$inst findITerm scan_out\[$index\]] getNet]]
                }
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend later [$output getNet] }
                    }
                }
            }
        }
        set front $later
    }
    return ""
}

set chain_of [dict create]
for {set chain 0} {$chain < $register_chain} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    for {set step 0} {$step < 5000} {incr step} {
        set link [next_link $net]
        if {$link eq ""} break
        lassign $link inst net
        if {$inst ne ""} { dict set chain_of [$inst getName] $chain }
    }
}
puts "ECO: [dict size $chain_of] flops on the core-clock chains"

set scan_flops {}
foreach inst $locked {
    if {![dict exists $chain_of [$inst getName]]} continue
    lappend scan_flops $inst
}
set used_chains [dict create]
set chain_report {}
dict for {band flops} $groups {
    set sx 0
    set sy 0
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set centre [list [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
    set anchor ""
    foreach inst $scan_flops {
        if {[dict exists $used_chains [dict get $chain_of [$inst getName]]]} continue
        if {[chain_successor $inst] eq ""} continue
        if {$anchor eq "" || [distance [$inst getLocation] $centre] < [distance [$anchor getLocation] $centre]} { set anchor $inst }
    }
    set successor [chain_successor $anchor]
    dict set used_chains [dict get $chain_of [$anchor getName]] 1
    note_touched [$successor getNet]
    $successor disconnect
    set enable [[$anchor findITerm SE] getNet]

    # The scan enable reaches the new flops through a buffer of its own, so
    # that repair can buffer its new net
    set enable_tap [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_scan_enable_tap_$band]
    set enable_net [odb::dbNet_create $block eco_scan_enable_$band]
    [$enable_tap findITerm A] connect $enable
    [$enable_tap findITerm Y] connect $enable_net
    $enable_tap setLocation {*}[$anchor getLocation]
    $enable_tap setPlacementStatus PLACED
    lappend new_cells $enable_tap
    dict set is_new [$enable_tap getName] 1

    # The chain leaves the 1.0 flop through a buffer of its own, so that hold
    # repair can reach the new link without touching the 1.0 net
    set scan_tap [odb::dbInst_create $block [$db findMaster $tap_buffer] eco_scan_tap_$band]
    set link [odb::dbNet_create $block eco_scan_link_$band]
    [$scan_tap findITerm A] connect [[$anchor findITerm QN] getNet]
    [$scan_tap findITerm Y] connect $link
    lassign [$anchor getLocation] x y
    $scan_tap setLocation $x $y
    $scan_tap setPlacementStatus PLACED
    lappend new_cells $scan_tap
    dict set is_new [$scan_tap getName] 1
    set previous $scan_tap
    set left $flops
    while {[llength $left] > 0} {
        set best 0
        for {set index 1} {$index < [llength $left]} {incr index} {
            if {[distance [[lindex $left $index] getLocation] [$previous getLocation]] < [distance [[lindex $left $best] getLocation] [$previous getLocation]]} { set best $index }
        }
        set inst [lindex $left $best]
        set left [lreplace $left $best $best]
        if {$previous eq $scan_tap} { [$inst findITerm SI] connect $link } else { [$inst findITerm SI] connect [[$previous findITerm QN] getNet] }
        [$inst findITerm SE] connect $enable_net
        set previous $inst
    }
    $successor connect [[$previous findITerm QN] getNet]
    note_touched $enable
    lappend chain_report "band $band: chain [dict get $chain_of [$anchor getName]], after [$anchor getName], before [[$successor getInst] getName]"
}
# Legalize the new cells alone
detailed_placement
check_placement

set file [open $build/eco/chains.txt w]
puts $file [join $chain_report \n]
close $file
puts [join $chain_report \n]

# Repair of the new nets alone: every 1.0 cell and net is held, so that
# buffers and sizes change only on the ECO's own logic
foreach inst [$block getInsts] {
    if {![dict exists $is_new [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[dict exists $start_nets [$net getName]]} { $net setDoNotTouch 1 }
}
# The counts' saturating increment is the longest new path. The margin is
# wider than the 1.0 flow's, since only the new cells can change for it.
set eco_setup_margin 60
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

# Cells of the ECO, for the record and the frozen table
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]]} { lappend added [$inst getName] }
}
set file [open $build/eco/added.txt w]
puts $file [join [lsort $added] \n]
close $file
puts "ECO: [llength $added] cells added in all, [llength $removed] removed"
save_stage $build/eco edit

# Routing: the new nets, and the 1.0 nets whose pins changed, from scratch
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set file [open $build/eco/rerouted.txt w]
puts $file [join [lsort [dict keys $touched]] \n]
close $file
puts "ECO: [dict size $touched] nets of 1.0 routed again"
global_route -end_incremental
detailed_route -output_drc $build/eco/route_drc.rpt -verbose 1
check_antennas -report_file $build/eco/antenna.rpt
filler_placement $fill_cells
global_connect
check_placement
check_flow_faults

file mkdir $build/final
save_stage $build/final $design
extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/final/$design.spef
read_spef $build/final/$design.spef
report_stage $build/final $design
report_hold_buffers $build/final/$design.summary
