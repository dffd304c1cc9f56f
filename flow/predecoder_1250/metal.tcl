# Metal-only fix of the grade: spares reconnected from a patch file, with the base layers held

source [file join [file dirname [info script]] setup.tcl]

set start $::env(METAL_START)
set patch $::env(METAL_PATCH)
set out $::env(METAL_OUT)

read_corners {SS FF}
read_db $start
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $out

# The start's own extraction times it. As in the ECO stages, it is read
# ahead of the constraints, which pick the port budgets' reference pin.
read_spef [file rootname $start].spef
set ::clock_tree_built 1
read_constraints $sdc_flow
set_propagated_clock [all_clocks]
puts [format "Metal fix: setup %.1f ps, hold %.1f ps on the start" [sta::worst_slack -max] [sta::worst_slack -min]]

# Every cell, with fill and taps, by master, place and orientation
proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Wiring of every net, as the sorted list of its shapes
proc net_shapes {} {
    set shape [odb::dbShape]
    set shapes_of [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set shapes {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            $iterator begin $wire
            while {[$iterator next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    lappend shapes [list [$via getName] [$shape xMin] [$shape yMin]]
                } else {
                    lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        dict set shapes_of [$net getName] [lsort $shapes]
    }
    return $shapes_of
}

set block [ord::get_db_block]
set cells_before [base_layers]
set shapes_before [net_shapes]

set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -start_incremental

# Patch lines, with # for comments:
#   connect SPARE/PIN NET       a spare's input onto a net of the design
#   move CELL/PIN SPARE/PIN     a load pin onto the net of a spare's output,
#                               which gets a net of its own if it has none
#   tie SPARE/PIN               an input back to its cluster's tie net, or
#                               an output left open
# Names are written as in the DEF.
proc patch_pin {text where} {
    set slash [string last / $text]
    if {$slash < 1} { error "Metal fix: $where: '$text' is not CELL/PIN" }
    set name [string range $text 0 [expr {$slash - 1}]]
    set pin [string range $text [expr {$slash + 1}] end]
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "Metal fix: $where: no cell $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "Metal fix: $where: $name has no pin $pin" }
    return $iterm
}

proc spare_cluster {iterm where} {
    set name [[$iterm getInst] getName]
    if {![regexp {^spare_(\d+)_} $name -> cluster]} { error "Metal fix: $where: $name is not a spare" }
    return $cluster
}

# Paths through the nets that the patch names, on the start: setup and
# hold through each, so that the record can set them against the same
# paths after the fix
proc report_through {file names} {
    set report [open $file w]
    close $report
    foreach name [lsort -unique $names] {
        set net [get_nets -quiet $name]
        if {$net eq ""} continue
        set report [open $file a]
        puts $report "Net $name"
        close $report
        report_checks -through $net -path_delay max -fields {slew cap fanout} -digits 1 >> $file
        report_checks -through $net -path_delay min -digits 1 >> $file
    }
}

set named {}
set file [open $patch]
foreach line [split [read $file] \n] {
    set fields [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {[llength $fields] != 3} continue
    switch -- [lindex $fields 0] {
        connect { lappend named [lindex $fields 2] }
        move {
            set slash [string last / [lindex $fields 1]]
            set inst [$block findInst [string range [lindex $fields 1] 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} continue
            set iterm [$inst findITerm [string range [lindex $fields 1] [expr {$slash + 1}] end]]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend named [[$iterm getNet] getName] }
        }
    }
}
close $file
report_through $out/touched_before.rpt $named

# Spare cells and tie nets carry dont_touch, which is lifted for the edit
# and given back afterwards, so that later repairs leave the fix alone.
set touched [dict create]
set lifted [dict create]
proc reconnect {iterm net} {
    foreach object [list [$iterm getInst] [$iterm getNet] $net] {
        if {$object eq "NULL" || ![$object isDoNotTouch]} continue
        $object setDoNotTouch 0
        dict set ::lifted $object 1
    }
    if {[$iterm getNet] ne "NULL"} {
        dict set ::touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict set ::touched [$net getName] 1
    }
}

set changes 0
set file [open $patch]
set number 0
foreach line [split [read $file] \n] {
    incr number
    set where "$patch:$number"
    set fields [regexp -inline -all {\S+} [lindex [split $line #] 0]]
    if {$fields eq ""} continue
    switch -- [lindex $fields 0]:[llength $fields] {
        connect:3 {
            set iterm [patch_pin [lindex $fields 1] $where]
            spare_cluster $iterm $where
            if {![$iterm isInputSignal]} { error "Metal fix: $where: [lindex $fields 1] is not an input" }
            set net [$block findNet [lindex $fields 2]]
            if {$net eq "NULL"} { error "Metal fix: $where: no net [lindex $fields 2]" }
            reconnect $iterm $net
        }
        move:3 {
            set load [patch_pin [lindex $fields 1] $where]
            set output [patch_pin [lindex $fields 2] $where]
            spare_cluster $output $where
            if {![$load isInputSignal]} { error "Metal fix: $where: [lindex $fields 1] is not an input" }
            if {![$output isOutputSignal]} { error "Metal fix: $where: [lindex $fields 2] is not an output" }
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [[$output getInst] getName]_[[$output getMTerm] getName]]
                reconnect $output $net
            }
            reconnect $load $net
        }
        tie:2 {
            set iterm [patch_pin [lindex $fields 1] $where]
            set cluster [spare_cluster $iterm $where]
            if {[$iterm isOutputSignal]} {
                reconnect $iterm NULL
            } else {
                reconnect $iterm [$block findNet spare_${cluster}_tie_lo]
            }
        }
        default { error "Metal fix: $where: cannot read '[string trim $line]'" }
    }
    incr changes
}
close $file
if {$changes == 0} { error "Metal fix: $patch holds no change" }

# Every net that the patch touched keeps one driver for its loads. One that
# is left with no pin at all is removed.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
    }
    if {$drivers == 0 && $loads == 0} {
        dict unset touched $name
        dict unset lifted $net
        odb::dbNet_destroy $net
        continue
    }
    if {$drivers != 1} { error "Metal fix: net $name has $drivers drivers after the patch" }
    if {$loads == 0} { puts "Metal fix: net $name now drives nothing" }
}
dict for {object -} $lifted { $object setDoNotTouch 1 }
puts "Metal fix: $changes changes from $patch, on [dict size $touched] nets"

# Routing of the touched nets alone: their old wires would join the pins that
# left them, so each is routed from scratch
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out/route_drc.rpt -verbose 1
if {[file size $out/route_drc.rpt] > 0} { puts "Metal fix: the router left violations, see $out/route_drc.rpt" }

# Antennas are reported, not repaired, since a repair diode is a new cell
check_antennas -report_file $out/antenna.rpt

# Base layers: the same cells in the same places, fill included
set cells_after [base_layers]
set faults {}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend faults "$name removed"
    } elseif {[dict get $cells_after $name] ne $cell} {
        lappend faults "$name is [dict get $cells_after $name], was $cell"
    }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} { lappend faults "$name added" }
}
if {$faults ne ""} {
    error "Metal fix: the base layers changed in [llength $faults] cells: [join [lrange $faults 0 9] {; }]"
}
puts "Metal fix: [dict size $cells_after] cells, every one as in $start"

# Nets whose wiring changed: those of the patch, and neighbours that the
# router moved to make way
set shapes_after [net_shapes]
set patched 0
set neighbours 0
set file [open $out/rerouted.txt w]
dict for {name shapes} $shapes_after {
    if {[dict exists $touched $name]} {
        puts $file "$name\tpatched"
        incr patched
    } elseif {![dict exists $shapes_before $name] || [dict get $shapes_before $name] ne $shapes} {
        puts $file "$name\tneighbour"
        incr neighbours
    }
}
close $file
puts "Metal fix: $patched nets of the patch routed, $neighbours neighbours moved by the router"

save_stage $out $design

extract_parasitics -ext_model_file $::env(FLOW_PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$design.spef
read_spef $out/$design.spef
read_sdc $sdc_flow
set_propagated_clock [all_clocks]
report_stage $out $design
puts [format "Metal fix: setup %.1f ps, hold %.1f ps after the fix, extracted" [sta::worst_slack -max] [sta::worst_slack -min]]
report_through $out/touched_after.rpt [dict keys $touched]
