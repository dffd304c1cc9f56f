# Scan insertion by database edits: flop swap and chain stitching

# Replaces every flop whose master matches plain_pattern by the scan master
# that scan_pattern names (regsub on the master name), keeps its connections
# and ties its scan enable to the port's net. Returns the count.
proc scan_swap_flops {plain_pattern scan_pattern enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![regexp ^$plain_pattern\$ $plain]} continue
        set scan [$db findMaster [regsub ^$plain_pattern\$ $plain $scan_pattern]]
        if {$scan eq "NULL"} { error "scan_swap_flops: no scan twin for $plain" }
        set name [$inst getName]
        set wiring {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend wiring [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan $name]
        foreach {pin net} $wiring { [$inst findITerm $pin] connect $net }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    return $swapped
}

# Orders the scan flops into chains by place. The flops are cut into equal
# groups from west to east, one a chain, and each chain runs north through
# the western half of its group and back south through the eastern half, so
# that it starts and ends at the south edge where its ports are.
proc scan_chain_order {scan_master_pattern chains} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![regexp ^$scan_master_pattern\$ [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set order {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set group [lrange $flops $first $last]
        set half [expr {[llength $group] / 2}]
        set north [lsort -integer -index 1 [lrange $group 0 [expr {$half - 1}]]]
        set south [lsort -integer -decreasing -index 1 [lrange $group $half end]]
        lappend order [lmap flop [concat $north $south] { lindex $flop 2 }]
    }
    return $order
}

proc scan_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Stitches each chain from port scan_in[k] through SI and QN of its flops to
# port scan_out[k]. The RTL ties the scan outputs low, so their tie cells go.
proc scan_stitch_chains {order in_port out_port} {
    set block [ord::get_db_block]
    set chain 0
    foreach flops $order {
        set net [[$block findBTerm $in_port\[$chain\]] getNet]
        foreach inst $flops {
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $net
            set net [scan_output_net $inst QN]
        }
        set port [$block findBTerm $out_port\[$chain\]]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $driver }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
        incr chain
    }
}
