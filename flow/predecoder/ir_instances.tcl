# Static drop of the routed top, with each tile drawing its current where its own grid does

source [file join [file dirname [info script]] setup.tcl]

set out $::env(IR_OUT)
set mode $::env(IR_MODE)
file mkdir $out

read_views TT
read_blocks TT
read_db $build/final/$design.odb
read_constraints $sdc_flow

# The platform gives M8 and M9 no resistance. They take M7's sheet
# resistance, which is the higher of the values in use for them.
set m7_ohms_per_square [expr {1000.0 * 1.25311e-2 * 0.032}]
foreach layer {M8 M9} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    set_layer_rc -layer $layer -resistance [expr {$m7_ohms_per_square / $width / 1000.0}]
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m6 [$tech findLayer M6]

# Powers of the top's own cells and macros
set names [dict create]
foreach inst [$block getInsts] {
    dict set names [string map {\\ {}} [$inst getName]] [$inst getName]
}
set powers [open $::env(IR_POWERS)]
while {[gets $powers line] >= 0} {
    lassign [split $line \t] name watts
    if {![dict exists $names $name]} { error "the layout has no instance $name" }
    set_pdnsim_inst_power -inst [dict get $names $name] -power $watts
}
close $powers

proc read_sinks {path} {
    set sinks {}
    set file [open $path]
    while {[gets $file line] >= 0} { lappend sinks [split $line ,] }
    close $file
    return $sinks
}

# Place of a point of the tile's own frame in an instance of it
proc tile_point {inst x y} {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($::dbu)}]
    set height [expr {[$master getHeight] / double($::dbu)}]
    switch [$inst getOrient] {
        R0 { }
        MX { set y [expr {$height - $y}] }
        MY { set x [expr {$width - $x}] }
        R180 { set x [expr {$width - $x}]; set y [expr {$height - $y}] }
        default { error "[$inst getName] is placed [$inst getOrient]" }
    }
    return [list [expr {[$box xMin] + round($x * $::dbu)}] [expr {[$box yMin] + round($y * $::dbu)}]]
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} { lappend tiles $inst }
}
if {[llength $tiles] != $bands} { error "the layout has [llength $tiles] tiles, not $bands" }

if {$mode eq "lumped"} {
    # Each tile is one block of the solver, as in the sign-off command's run
    foreach inst $tiles {
        set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_TILE_WATTS)
    }
} elseif {$mode eq "resolved"} {
    # The tile's M6 straps become wires of the top, and the tile's current
    # enters them at the points where its own grid drew it, through sink
    # cells with one supply pin each. The tile itself then draws nothing.
    set sink_size 0.288
    set lef [open $out/ir_sinks.lef w]
    puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
    foreach net {VDD VSS} use {POWER GROUND} {
        puts $lef "MACRO ir_sink_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $sink_size BY $sink_size ;"
        puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
        puts $lef "        RECT 0 0 $sink_size $sink_size ;\n    END\n  END $net\nEND ir_sink_$net"
    }
    puts $lef "END LIBRARY"
    close $lef
    read_lef $out/ir_sinks.lef
    set sink_size [expr {round($sink_size * $dbu)}]
    foreach net {VDD VSS} {
        set sink_master($net) [[ord::get_db] findMaster ir_sink_$net]
        set sinks($net) [read_sinks $::env(IR_SINKS_$net)]
    }

    set sink_count 0
    set strap_count 0
    foreach inst $tiles {
        set tile_name [string map {\\ {} [ _ ] _ . _} [$inst getName]]
        set transform [$inst getTransform]
        foreach net {VDD VSS} {
            set supply [$block findNet $net]
            set wire [odb::dbSWire_create $supply ROUTED]
            foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne $m6} continue
                    set rect [$box getBox]
                    $transform apply $rect
                    odb::dbSBox_create $wire $m6 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] STRIPE
                    incr strap_count
                }
            }
            set index 0
            foreach sink $sinks($net) {
                lassign $sink x y amps
                lassign [tile_point $inst $x $y] sink_x sink_y
                set name ir_sink_${tile_name}_${net}_[incr index]
                set cell [odb::dbInst_create $block $sink_master($net) $name]
                $cell setOrigin [expr {$sink_x - $sink_size / 2}] [expr {$sink_y - $sink_size / 2}]
                $cell setPlacementStatus FIRM
                [$cell findITerm $net] connect $supply
                set_pdnsim_inst_power -inst $name -power [expr {$amps * $supply_volts}]
                incr sink_count
            }
        }
        odb::dbInst_destroy $inst
    }
    puts "Tile straps added: $strap_count, sinks: $sink_count"
} else {
    error "unknown IR_MODE $mode"
}

# Fed at the bumps' points on the M9 straps, the same points as the sign-off run's
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc [string map [list NET $net] $::env(IR_VSRC)] -voltage_file $out/$net.voltage.csv
}
