# Tile power grid: M1 and M2 rails, M5 and M6 straps, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 pairs stand on every fourth column boundary, between the pin tracks of
# two columns, so the vertical state bus wires run past them undisturbed.
# The pitch of 2.8 um keeps the rails short, which sets most of the drop.
set m5_pitch [expr {4 * $column_pitch}]
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$m5_pitch - 0.156}]

# Beyond the outer pairs the rails run almost a whole pitch to the core edge,
# and leaf clock buffers there drew the worst drop. Each side edge gets one
# more pair, between its two outer columns.
foreach boundary [list 1 [expr {$columns - 1}]] {
    add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch \
        -offset [expr {$boundary * $column_pitch - 0.156}] -number_of_straps 1
}

# M6 straps carry the supply across the tile and are its power pins; the
# top's M7 straps land on them. The southern half, with the per-check logic
# and the port flops under it, gets a second set between the first.
set m6_pitch 5.4
set south_half [expr {[$core dy] / 2.0 / $dbu}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset [expr {1.0 + $m6_pitch / 2}] \
    -number_of_straps [expr {int(($south_half - 1.0 - $m6_pitch / 2) / $m6_pitch) + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen
