# Holds a placed tile and its flow settings to the floorplan and scan targets

source $::env(CHECK_SETUP)
if {[info exists ::env(CHECK_DEF)]} {
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    read_def $::env(CHECK_DEF)
} else {
    read_db $::env(CHECK_DB)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    puts "[expr {$ok ? {PASS} : {FAIL}}] $name: $detail"
    if {!$ok} { incr ::failures }
}

proc layer_level {name} { [[ord::get_db_tech] findLayer $name] getRoutingLevel }

# Targets of the specification (Floorplan and power; Clocks and interfaces)
set target_utilization 0.62
set target_aspect 1.5
set top_signal_layer M6
set pin_band_density 0.75

# Settings of the flow
verdict utilization_setting [expr {abs($utilization - $target_utilization) < 0.005}] \
    "the die is sized at $utilization of the cell area, target $target_utilization"
lassign [split $signal_layers -] lowest highest
verdict signal_layers [expr {[layer_level $highest] <= [layer_level $top_signal_layer]}] \
    "signals route on $signal_layers, top layer $top_signal_layer"
verdict power_pin_layer [expr {$power_pin_layer eq $top_signal_layer}] "power pins on $power_pin_layer"

# Outline
set width [expr {[$core dx] / $dbu}]
set height [expr {[$core dy] / $dbu}]
verdict aspect [expr {abs($width / $height - $target_aspect) < 0.02}] \
    [format "core %.2f x %.2f um, %.3f to 1, long edge horizontal" $width $height [expr {$width / $height}]]

# Utilization of the placed core: cells and taps over the core, as at sign-off
set cell_area 0.0
set band_area 0.0
set band_top [expr {[$core yMin] + 24 * 0.270 * $dbu}]
set plain_flops {}
set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY])}]
    set cell_area [expr {$cell_area + $area}]
    if {[$box yMin] < $band_top} {
        set overlap [expr {(min([$box yMax], $band_top) - [$box yMin]) * double([$box getDX])}]
        set band_area [expr {$band_area + $overlap}]
    }
    if {[info exists spare_pattern] && [string match $spare_pattern [$inst getName]]} {
        incr spare_flops [$master isSequential]
        continue
    }
    if {[regexp ^$scan_flop_pattern\$ [$master getName]]} { lappend scan_flops $inst }
    if {[regexp ^$plain_flop\$ [$master getName]]} { lappend plain_flops $inst }
}
set placed [expr {$cell_area / ([$core dx] * double([$core dy]))}]
verdict utilization [expr {$placed >= 0.60 && $placed <= 0.70}] \
    [format "%.1f%% of the core after placement and repair, 60 to 70%% allowed" [expr {100 * $placed}]]

# Keep-out: the band of 24 rows along the pin edge
set band [expr {$band_area / ([$core dx] * ($band_top - [$core yMin]))}]
verdict pin_band [expr {$band <= $pin_band_density}] \
    [format "%.1f%% used in the 24 rows along the pin edge, at most %.0f%%" [expr {100 * $band}] [expr {100 * $pin_band_density}]]

# Pins: signals on M3 or M5 at the south edge, supplies on M6
set misplaced {}
set column_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $power_pin_layer} { lappend misplaced "$name on $layer" }
            } elseif {$layer ni $column_pin_layers || [$box yMin] != [$die yMin]} {
                lappend misplaced "$name on $layer at y [expr {[$box yMin] / $dbu}]"
            } else {
                dict set column_pins $name [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
verdict pin_sides [expr {[llength $misplaced] == 0}] \
    "[llength $misplaced] pins off the south edge or off their layers [lrange $misplaced 0 4]"

# Pin order: column c's bits lie in column c's slot of the edge, in order
set pitch [expr {$width / $columns}]
set left [expr {[$core xMin] / $dbu}]
set row_width [llength [lsearch -all [dict keys $column_pins] row_syndrome*]]
set out_of_slot {}
for {set column 0} {$column < $columns} {incr column} {
    set bits [list state_in\[$column\] state_in\[[expr {128 + $column}]\] \
        state_out\[$column\] state_out\[[expr {128 + $column}]\] event_data\[$column\]]
    if {$column < $row_width} { lappend bits row_syndrome\[$column\] }
    foreach bit $bits {
        if {![dict exists $column_pins $bit]} { lappend out_of_slot "$bit missing"; continue }
        set x [dict get $column_pins $bit]
        if {$x < $left + $column * $pitch || $x > $left + ($column + 1) * $pitch} {
            lappend out_of_slot [format "%s at %.3f um" $bit $x]
        }
    }
}
verdict pin_order [expr {[llength $out_of_slot] == 0 && $row_width > 0}] \
    "[llength $out_of_slot] column bits outside their slot of [format %.3f $pitch] um [lrange $out_of_slot 0 4]"

# Scan: every flop a scan flop, chains from scan_in[k] to scan_out[k]
verdict scan_swap [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
    "[llength $scan_flops] scan flops, [llength $plain_flops] flops left without scan"

# Walks back from a scan input through buffers and inverters (cells of one
# input and one output) to the flop or port that drives it
proc chain_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {none ""} }
        set inst [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $inputs] != 1} { return [list inst $inst] }
        set net [[lindex $inputs 0] getNet]
    }
    return {none ""}
}

set next {}
set seen {}
set heads {}
foreach flop $scan_flops {
    set source [chain_source [[$flop findITerm SI] getNet]]
    lassign $source kind what
    if {$kind eq "inst"} { dict set next $what $flop } elseif {$kind eq "port"} { dict set heads $what $flop }
}
set broken {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {![dict exists $heads scan_in\[$chain\]]} { lappend broken "scan_in\[$chain\] drives no flop"; continue }
    set flop [dict get $heads scan_in\[$chain\]]
    set length 1
    while {[dict exists $next $flop]} {
        dict set seen $flop 1
        set flop [dict get $next $flop]
        incr length
    }
    dict set seen $flop 1
    set out [$block findBTerm scan_out\[$chain\]]
    lassign [chain_source [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]] kind what
    if {$kind ne "inst" || $what ne $flop} { lappend broken "scan_out\[$chain\] is not driven by the chain's last flop" }
    lappend lengths $length
}
set unchained [expr {[llength $scan_flops] - [dict size $seen]}]
verdict scan_chains [expr {[llength $broken] == 0 && $unchained == 0 && [llength $lengths] == $scan_chains}] \
    "[llength $lengths] chains of [lsort -integer -unique $lengths] flops, $unchained flops in none [lrange $broken 0 3]\
    [expr {$spare_flops ? "($spare_flops spare flops kept out)" : ""}]"
if {[llength $lengths] > 0} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict scan_balance [expr {$spread <= 1}] "chain lengths differ by $spread"
}

if {$failures} { puts "check_floorplan: $failures failed"; exit 1 }
puts "check_floorplan: all passed"
