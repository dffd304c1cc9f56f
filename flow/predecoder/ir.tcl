# Static drop of the placed top at planned virus power, fed at the bumps

source [file join [file dirname [info script]] setup.tcl]

read_views TT
read_blocks TT
read_db $build/place/place.odb
read_constraints $sdc_flow

# The platform gives M8 and M9 no resistance; these are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Each macro at 4 mW and each tile at the top of its plan, 15 mW. The top's
# own cells take the timer's default activity.
foreach inst [[ord::get_db_block] getInsts] {
    switch [[$inst getMaster] getName] \
        $tile_master { set_pdnsim_inst_power -inst [$inst getName] -power 0.015 } \
        $ram_master { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
}

set summary [open $build/place/ir.summary w]
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/floorplan/bumps_$net.vsrc -voltage_file $build/place/ir_$net.csv
    # The solver reports both rails against the source voltage, so VSS rises
    # above it by its drop.
    set worst 0.0
    set csv [open $build/place/ir_$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {abs($supply_volts - $volts)}]
        set worst [expr {max($worst, $drop)}]
    }
    close $csv
    puts $summary [format "%s_drop_mv     %.2f (%.2f%%)" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply_volts}]]
}
close $summary
