# Spare-cell clusters of the grade, placed among the registers after global placement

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

# Every input of a cluster is tied low by its own tie cell, outputs stay
# open. A flop's clock pin goes on the clock net of the register whose place
# seeded the cluster, so the tree builder balances it like any register; a
# flop under dont_touch would stop the builder.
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
        puts $file [format "%s\t%.3f\t%.3f\t%s" [$inst getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [[$clock getNet] getName]]
    }
    close $file

    set cluster_cells [expr {[llength $::spare_mix] / 2}]
    set least_clusters [expr {int(ceil(double($least_cells) / $cluster_cells))}]
    puts [exec python3 scripts/spare_sites.py $::build/spares/registers.tsv --reach $reach \
        --clusters $least_clusters --out $::build/spares/sites.tsv]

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
