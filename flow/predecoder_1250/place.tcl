# Top placement of the grade: global placement, scan chains, spare clusters, repair, legal placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]

read_views SS
read_blocks SS
read_db $build/floorplan/floorplan.odb
read_constraints $sdc_flow
set_routing_layers -signal $signal_layers
run_hook before_repair

# Wirelength-driven: the timing-driven mode rebuffered the long spine nets
# twice over (about 15,000 buffers against 8,000) for the same slack after
# repair.
global_placement -density $place_density

# Scan chains, by the places of the flops. Chain 8b+k runs from its port
# through the tile's chain k, then through core-clock flops near tile b,
# those of the k-th eighth of the band from west to east and the nearest to
# the tile first, to its output port. The tile's scan inputs thus stay on
# their ports as in the RTL, since the equivalence check compares every
# input of a block, and only the rewired outputs are left out. Chain 64
# takes the register-clock flops. A synchronizer's stages stay next to each
# other, so that its first stage feeds nothing but its second.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master && [regexp {(\d+)} [$inst getName] -> band]} {
        dict set tiles $band $inst
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    set ports [$net getBTerms]
    if {[llength $ports] != 1} { error "[$inst getName]: clock net [$net getName] is not a port's" }
    [lindex $ports 0] getName
}

set second_stages {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*)data_out} [$inst getName] -> prefix]} { dict set second_stages $prefix $inst }
}
set units {}
foreach inst [$block getInsts] {
    if {![regexp ^$scan_flop_pattern\$ [[$inst getMaster] getName]]} continue
    if {[regexp {^(.*)data_out} [$inst getName] -> prefix]} continue
    set unit [list $inst]
    if {[regexp {^(.*)first_stage} [$inst getName] -> prefix]} { lappend unit [dict get $second_stages $prefix] }
    dict lappend units [clock_port $inst] $unit
}

proc nearest_band {inst} {
    lassign [centre $inst] x y
    set best {}
    dict for {band tile} $::tiles {
        set box [$tile getBBox]
        set edge [expr {$band < $::tiles_per_row ? [$box yMin] : [$box yMax]}]
        set gap [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - $edge)}]
        if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap $band] }
    }
    lindex $best 1
}

# The row registers are clocked early (Specification, Clock trees), so each
# chain takes them last, after the band's other flops. A chain then passes
# from a late clock to an early one once, which costs hold nothing, and
# only its last flop feeds the scan output.
proc early_row {inst} {
    expr {[string match $::early_row_pattern [$inst getName]] ? 1 : 0}
}

proc stitch {units net} {
    foreach unit $units {
        foreach inst $unit {
            [$inst findITerm SI] connect $net
            set net [scan_output_net $inst QN]
        }
    }
    return $net
}

# With row_groups_by_bit set, chain 8b+k takes the row registers of row
# group k of band b, the bits that the clock stage hangs on one tap, after
# the band's other flops, so that the chain passes from the main tree to an
# early tap once and never between two taps.
set row_groups_by_bit [expr {[info exists row_groups_by_bit] && $row_groups_by_bit}]
proc row_group {inst} {
    if {![regexp {g_band\\?\[(\d+)\\?\].*row_syndrome\\?\[(\d+)\\?\]} [$inst getName] -> band bit]} {
        error "row register [$inst getName] has no band and bit index"
    }
    list $band [expr {$bit / $::row_group_size}]
}

# With scan_order_by_leaf set, the clock stage orders each chain's main-tree
# flops again by the leaves of the tree, from the chains written here
set scan_order_by_leaf [expr {[info exists scan_order_by_leaf] && $scan_order_by_leaf}]
if {$scan_order_by_leaf} {
    file mkdir $build/place
    set chain_file [open $build/place/chains.tsv w]
}

set row_chain_units {}
foreach unit [dict get $units clk] {
    set inst [lindex $unit 0]
    if {$row_groups_by_bit && [early_row $inst]} {
        lassign [row_group $inst] band group
        dict lappend row_chain_units ${band}_$group [list [lindex [centre $inst] 0] $unit]
        continue
    }
    dict lappend band_units [nearest_band $inst] $unit
}
dict for {band members} $band_units {
    set members [lsort -integer -index 0 [lmap unit $members { list [lindex [centre [lindex $unit 0]] 0] $unit }]]
    set count [llength $members]
    set tile [dict get $tiles $band]
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        set group [lrange $members [expr {$chain * $count / $tile_chains}] [expr {($chain + 1) * $count / $tile_chains - 1}]]
        if {$row_groups_by_bit} {
            if {![dict exists $row_chain_units ${band}_$chain]} { error "band $band has no row group $chain for its chain" }
            lappend group {*}[lsort -integer -index 0 [dict get $row_chain_units ${band}_$chain]]
            dict unset row_chain_units ${band}_$chain
        }
        if {![llength $group]} continue
        lassign [centre $tile] tile_x tile_y
        set order [lsort -integer -index 1 [lsort -integer -index 0 [lmap member $group {
            lassign [centre [lindex $member 1 0]] x y
            list [expr {abs($x - $tile_x) + abs($y - $tile_y)}] [early_row [lindex $member 1 0]] [lindex $member 1]
        }]]]
        set order [lmap member $order { list [lindex $member 0] [lindex $member 2] }]
        set tile_output [$tile findITerm scan_out\[$chain\]]
        set port_net [$tile_output getNet]
        set port [lindex [$port_net getBTerms] 0]
        $tile_output disconnect
        set net [odb::dbNet_create $block tile_scan_out_${band}_$chain]
        $tile_output connect $net
        set net [stitch [lmap member $order { lindex $member 1 }] $net]
        $port disconnect
        $port connect $net
        odb::dbNet_destroy $port_net
        if {$scan_order_by_leaf} {
            puts $chain_file [join [list tile_scan_out_${band}_$chain [$port getName] \
                {*}[lmap member $order { join [lmap inst [lindex $member 1] { $inst getName }] , }]] \t]
        }
    }
}
if {$scan_order_by_leaf} { close $chain_file }

if {[dict size $row_chain_units]} { error "row groups on no chain: [dict keys $row_chain_units]" }

set register_units [lsort -integer -index 0 [lmap unit [dict get $units reg_clk] {
    list [lindex [centre [lindex $unit 0]] 1] $unit
}]]
set input [$block findBTerm scan_in\[$register_chain\]]
if {[$input getNet] eq "NULL"} { $input connect [odb::dbNet_create $block scan_in\[$register_chain\]] }
set output [$block findBTerm scan_out\[$register_chain\]]
set tie_net [$output getNet]
$output disconnect
$output connect [stitch [lmap unit $register_units { lindex $unit 1 }] [$input getNet]]

# The RTL ties that output low; the tie cell goes if it drove nothing else
if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
}

estimate_parasitics -placement
buffer_ports
repair_design
repair_ties

# Spares come after the chains and the tie repair, so that neither takes them
insert_spares $spare_reach $spare_least_cells

detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
check_flow_faults

estimate_parasitics -placement
save_stage $build/place place
report_stage $build/place place
