# Spare-cell clusters of the grade, placed among the registers after global placement

if {![info exists spare_mix]} {
    set spare_mix {
        flop_0 SDFHx1_ASAP7_75t_R
        flop_1 SDFHx1_ASAP7_75t_R
        nand2_0 NAND2x1_ASAP7_75t_R
        nand2_1 NAND2x1_ASAP7_75t_R
        nor2_0 NOR2x1_ASAP7_75t_R
        nor2_1 NOR2x1_ASAP7_75t_R
        inv_0 INVx2_ASAP7_75t_R
        inv_1 INVx2_ASAP7_75t_R
        ao21 AO21x1_ASAP7_75t_R
        oa21 OA21x2_ASAP7_75t_R
        xor2 XOR2x2_ASAP7_75t_R
        buf BUFx6f_ASAP7_75t_R
        tie TIELOx1_ASAP7_75t_R
    }
}

# With spare_clock_root set, each flop's clock pin goes on the net ahead of
# every clock gate of the seeding register's clock, a free-running net of
# its domain, and the sites cover each domain apart. spare_anchors lists
# further sites, each at the centre of the registers whose names match its
# regular expression, placed before the cover. An anchor within
# spare_anchor_merge um of an earlier one on its clock shares that site.
if {![info exists spare_clock_root]} { set spare_clock_root 0 }
if {![info exists spare_anchors]} { set spare_anchors {} }
if {![info exists spare_anchor_merge]} { set spare_anchor_merge 0 }

proc clock_root_net {net} {
    while {![llength [$net getBTerms]]} {
        set gate {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} { set gate [$iterm getInst] }
        }
        if {$gate eq ""} break
        set net [[$gate findITerm CLK] getNet]
    }
    return $net
}

# Every input of a cluster is tied low by its own tie cell, outputs stay
# open. A flop's clock pin goes on the clock net of the register whose place
# seeded the cluster, or on that net's free-running root, so the tree
# builder balances it like any register; a flop under dont_touch would stop
# the builder.
proc insert_spares {reach least_cells} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    file mkdir $::build/spares

    set file [open $::build/spares/registers.tsv w]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$master isSequential]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
        set box [$inst getBBox]
        set clock_net [$clock getNet]
        if {$::spare_clock_root} { set clock_net [clock_root_net $clock_net] }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $file [format "%s\t%.3f\t%.3f\t%s" [$inst getName] $x $y [$clock_net getName]]
        foreach {label pattern} $::spare_anchors {
            if {[regexp $pattern [$inst getName]]} { dict lappend anchors $label [list $x $y [$clock_net getName]] }
        }
    }
    close $file

    set site_options {}
    if {$::spare_clock_root} { lappend site_options --by-clock }
    if {[llength $::spare_anchors]} {
        set file [open $::build/spares/anchors.tsv w]
        foreach {label pattern} $::spare_anchors {
            if {![dict exists $anchors $label]} { error "spare anchor $label: no register matches $pattern" }
            set members [dict get $anchors $label]
            set clocks [lsort -unique [lmap member $members { lindex $member 2 }]]
            if {[llength $clocks] != 1} { error "spare anchor $label: registers on clocks $clocks" }
            set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 0 }]] / [llength $members]}]
            set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
            puts $file [format "%.3f\t%.3f\t%s\t%s" $x $y $clocks $label]
        }
        close $file
        lappend site_options --anchors $::build/spares/anchors.tsv --anchor-merge $::spare_anchor_merge
    }

    set cluster_cells [expr {[llength $::spare_mix] / 2}]
    set least_clusters [expr {int(ceil(double($least_cells) / $cluster_cells))}]
    puts [exec python3 scripts/spare_sites.py $::build/spares/registers.tsv --reach $reach \
        --clusters $least_clusters --out $::build/spares/sites.tsv {*}$site_options]

    set file [open $::build/spares/sites.tsv]
    set sites [split [string trim [read $file]] \n]
    close $file

    set width 0
    foreach {kind name} $::spare_mix { incr width [[$db findMaster $name] getWidth] }
    set cluster 0
    foreach site $sites {
        lassign [split $site \t] x y clock_name
        set x [expr {round($x * $dbu) - $width / 2}]
        set y [expr {round($y * $dbu)}]
        set tie_net [odb::dbNet_create $block spare_${cluster}_tie_lo]
        set held [list $tie_net]
        set clock_net [$block findNet $clock_name]
        foreach {kind name} $::spare_mix {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master spare_${cluster}_$kind]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            if {$kind eq "tie"} {
                [$inst findITerm L] connect $tie_net
                lappend held $inst
                continue
            }
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            if {![$master isSequential]} { lappend held $inst }
        }
        foreach object $held { $object setDoNotTouch 1 }
        incr cluster
    }
    puts "Spares: $cluster clusters of $cluster_cells cells"
}
