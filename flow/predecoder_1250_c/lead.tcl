# Row groups' clock lead on the routed top of revision C, at SS on the
# routed extraction, in a session of that corner alone.
#
# The row groups' buffers are sized on placement estimates. After routing,
# the groups' leads on the mean clock arrival of the registers came out 4 to
# 14 ps over those estimates at SS, group by group, and a group of band 5 led
# by 48.2 ps, over the 45 ps that the row-lead check allows, while the least
# lead at FF was 7.0 ps (3 ps needed). So here a group whose lead at SS is
# over lead_trim_aim gets its buffer, then also the delay buffers ahead of
# it, in a slower threshold flavour of the same cell. The flavours share the
# footprint and pin shapes, so no cell moves and no wire changes, and the
# routed extraction stays true. Hold is repaired after this stage.

source [file join [file dirname [info script]] setup.tcl]

read_corners {SS}
read_db $build/route/route.odb
read_spef $build/route/route.spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
file mkdir $build/lead

set block [ord::get_db_block]

# Mean clock arrival of the top's registers on clk, macros, tiles and clock
# gates left out, each at the middle of its early and late arrival, as the
# row-lead check takes it
proc register_mean {} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set reference [get_property [get_cells -of_objects $pin] ref_name]
        if {$reference in {fakeram7_64x256 predecoder_tile} || [string match ICG* $reference]} continue
        set total [expr {$total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
        incr count
    }
    if {!$count} { error "no register of the top on clk" }
    return [expr {$total / $count}]
}

# Lead of a group: the mean less the earliest arrival at its registers
proc group_lead {mean buffer} {
    set earliest ""
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            set pin [get_pins [[$iterm getInst] getName]/CLK]
            set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
            if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
        }
    }
    if {$earliest eq ""} { error "[$buffer getName] drives no register" }
    return [expr {$mean - $earliest}]
}

# The same cell in the next slower flavour, or "" for the slowest
proc slower {master} {
    foreach {from to} {_SL _L _L _R} {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            if {[[ord::get_db] findMaster $name] eq "NULL"} { error "no cell $name" }
            return $name
        }
    }
    return ""
}

# The group's buffer first, then the delay buffers ahead of it, each one
# flavour at a time, until the lead is within the aim
set mean [register_mean]
puts [format "Row groups at SS: mean arrival %.1f ps, aim %.1f ps" $mean $lead_trim_aim]
set trimmed 0
set groups {}
set delays {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^row_clock_buffer_\d+_\d+$} $name]} { lappend groups $name }
    if {[regexp {^(row_clock_buffer_\d+_\d+)_delay\d+$} $name -> group]} { dict lappend delays $group $name }
}
if {![llength $groups]} { error "no row group buffer in the routed top" }
foreach name [lsort -dictionary $groups] {
    set buffer [$block findInst $name]
    set lead [group_lead $mean $buffer]
    if {$lead <= $lead_trim_aim} continue
    set before $lead
    set chain [list $buffer]
    if {[dict exists $delays $name]} {
        foreach delay [lsort -dictionary [dict get $delays $name]] { lappend chain [$block findInst $delay] }
    }
    set swaps {}
    foreach inst $chain {
        while {$lead > $lead_trim_aim} {
            set next [slower [[$inst getMaster] getName]]
            if {$next eq ""} break
            lappend swaps "[$inst getName] [[$inst getMaster] getName] to $next"
            $inst swapMaster [[ord::get_db] findMaster $next]
            set mean [register_mean]
            set lead [group_lead $mean $buffer]
        }
        if {$lead <= $lead_trim_aim} break
    }
    incr trimmed
    puts [format "Row group %s: lead %.1f ps, now %.1f ps (%s)" $name $before $lead [join $swaps "; "]]
}
puts [format "Row groups trimmed at SS: %d, mean arrival %.1f ps" $trimmed $mean]
check_flow_faults

save_stage $build/lead lead
report_stage $build/lead lead
