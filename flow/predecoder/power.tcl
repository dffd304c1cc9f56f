# Top power grid: M1 to M6 in the top's rows, M7 over everything, M8 and M9 mesh

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE

# Rails and the stock straps of the top's own rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The first M5 pair stands 2 um in, clear of the control pins on the west edge
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 runs over the tiles as well and lands on their M6 pins. A pair every
# 5.76 um leaves about 65 of every 90 tracks to the stream wires.
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.76 -offset 1.0

# The mesh is sized for the power density over a tile (about 3 W/mm2), not
# for the die's average. M8 is at its widest (2 um), and M9 matches it, so
# that a 16 um bump pad covers two or three straps of its own net.
add_pdn_stripe -grid core -layer M8 -width 2.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -pitch 6.0 -offset 1.5

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays break the deck's via spacing from M6 to M7 and from M8 to M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles: the top's M7 straps drop onto their M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $tile_master -halo 0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.34 0.08}

# Ring-buffer macros: supplies on M4 straps, crossed by the top's M5
define_pdn_grid -name rams -voltage_domains CORE -macro -cells $ram_master -halo $macro_halo
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# Bump feed points. Bumps stand at a 50 um pitch, centred on the die, VDD
# and VSS in a checkerboard. Each is fed in at points on the M9 straps of its
# net under its 16 um pad: as a TOML list for sign-off's power sources, and
# as a source file for the flow's own drop analysis.
set feed_offsets {-6.0 -3.0 0.0 3.0 6.0}
set die [$block getDieArea]
set bump_span_x [expr {[$die dx] / double($dbu)}]
set bump_span_y [expr {[$die dy] / double($dbu)}]
set bump_columns [expr {int(($bump_span_x - $bump_pad) / $bump_pitch) + 1}]
set bump_rows [expr {int(($bump_span_y - $bump_pad) / $bump_pitch) + 1}]
set bump_x0 [expr {($bump_span_x - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($bump_span_y - ($bump_rows - 1) * $bump_pitch) / 2}]
set m9 [[ord::get_db_tech] findLayer M9]

file mkdir $build/floorplan
set sources [open $build/floorplan/power_sources.toml w]
foreach net {VDD VSS} parity {0 1} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
                lappend straps [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
    set points {}
    set vsrc [open $build/floorplan/bumps_$net.vsrc w]
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            if {($column + $row) % 2 != $parity} continue
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            puts $vsrc [format "%.3f,%.3f,%.1f,%.2f" $x $y $bump_pad $supply_volts]
            foreach strap [lsort -unique $straps] {
                lassign $strap low high
                set centre [expr {($low + $high) / 2}]
                if {abs($centre - $x) > $bump_pad / 2} continue
                foreach offset $feed_offsets {
                    lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $offset}]]
                }
            }
        }
    }
    close $vsrc
    puts $sources "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    puts "Bumps of $net: [llength $points] feed points"
}
close $sources
