# Clock skew at every register, of the routed tile alone or of the top with every tile instance, flat

set corner $::env(SKEW_CORNER)
set limit $::env(SKEW_LIMIT_PS)
set flat [expr {[info exists ::env(SKEW_TOP_NETLIST)] && $::env(SKEW_TOP_NETLIST) ne ""}]

proc need {path} {
    if {![file exists $path]} {
        puts "FAIL input: $path is missing"
        exit 1
    }
    puts "read $path"
    return $path
}

# Liberty of one corner. No LEF is read, so the design links from Liberty
# alone and keeps its hierarchy, which read_spef -path needs.
foreach lib $::env(FLOW_LIBS_$corner) { read_liberty $lib }
if {$flat} { read_liberty [need $::env(SKEW_RAM_LIB)] }

# Netlists and parasitics. In the flat read each tile instance is the tile's
# own netlist, with the tile's parasitics under the instance's path.
read_verilog [need $::env(SKEW_TILE_NETLIST)]
set tile_spef [need $::env(SKEW_TILE_SPEF)]
set tiles {}
if {$flat} {
    read_verilog [need $::env(SKEW_TOP_NETLIST)]
    link_design predecoder
    read_spef [need $::env(SKEW_TOP_SPEF)]
    set tiles [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == predecoder_tile" *] { get_full_name $cell }]]
    if {![llength $tiles]} {
        puts "FAIL input: no instance of predecoder_tile in $::env(SKEW_TOP_NETLIST)"
        exit 1
    }
    foreach tile $tiles { read_spef -path $tile $tile_spef }
    puts "read the tile's parasitics under [llength $tiles] instances"
} else {
    link_design predecoder_tile
    read_spef $tile_spef
}

set ::clock_tree_built 1
read_sdc [need $::env(SKEW_SDC)]
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] annotation.tcl]
set unread [unread_drivers]
if {[llength $unread]} {
    foreach name [lrange $unread 0 9] { puts "  no parasitics at $name" }
    puts "FAIL input: [llength $unread] loaded nets have no parasitics"
    exit 1
}

# Registers are grouped by the tile instance that holds them, the rest are
# the top's own. The timer counts the ring-buffer macros as registers. They
# are kept apart, since their clock is taken early on purpose.
array set macro_clock {}
foreach macro [get_cells -quiet -filter "ref_name == fakeram7_64x256" *] {
    set macro_clock([get_full_name $macro]/clk) 1
}
proc group_of {pin} {
    if {[info exists ::macro_clock($pin)]} { return macros }
    foreach tile $::tiles {
        if {[string first "$tile/" $pin] == 0} { return $tile }
    }
    return own
}

# Spread of the arrivals over some groups, with the pins at its two ends
proc spread {groups} {
    set first {}
    set last {}
    foreach group $groups {
        if {$first eq "" || $::low($group) < [lindex $first 0]} { set first [list $::low($group) $::low_pin($group)] }
        if {$last eq "" || $::high($group) > [lindex $last 0]} { set last [list $::high($group) $::high_pin($group)] }
    }
    list [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $first 1] [lindex $last 1]
}

# Late arrivals at every clock pin, so that both ends carry the same derate
set results {}
foreach clock [lsort [lmap clock [all_clocks] { get_full_name $clock }]] {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    if {![llength $pins]} {
        puts "FAIL $clock $corner: no register on the clock"
        lappend results 0
        continue
    }
    array unset low
    array unset high
    array unset count
    foreach pin $pins {
        set name [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            puts "FAIL $clock $corner: no clock arrival at $name"
            exit 1
        }
        set group [group_of $name]
        if {![info exists low($group)] || $arrival < $low($group)} {
            set low($group) $arrival
            set low_pin($group) $name
        }
        if {![info exists high($group)] || $arrival > $high($group)} {
            set high($group) $arrival
            set high_pin($group) $name
        }
        incr count($group)
    }
    foreach group [lsort -dictionary [array names count]] {
        puts [format "  %-18s %6d clock pins, arrival %6.1f to %6.1f ps, spread %5.1f ps" \
            $group $count($group) $low($group) $high($group) [expr {$high($group) - $low($group)}]]
    }

    set checks [list registers [lsearch -all -inline -not -exact [array names count] macros]]
    if {[info exists count(macros)]} { lappend checks "registers and macros" [array names count] }
    foreach {what groups} $checks {
        lassign [spread $groups] skew first_pin last_pin
        set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
        puts [format "%s %s %s, %s: skew %.1f ps (limit %s), from %s to %s" \
            $verdict $clock $corner $what $skew $limit $first_pin $last_pin]
        lappend results [expr {$verdict eq "PASS"}]
    }
}

set passed [llength [lsearch -all $results 1]]
puts "$passed passed, [expr {[llength $results] - $passed}] failed"
exit [expr {$passed == [llength $results] ? 0 : 1}]
