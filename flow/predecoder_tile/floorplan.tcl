# Tile floorplan: die, scan flops, pins, taps and power grid

source [file join [file dirname [info script]] setup.tcl]

read_views SS
read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc_flow

# Die from the cell area after the scan swap, at the planned utilization
set block [ord::get_db_block]
set site [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {[$site getWidth] / double([$block getDbUnitsPerMicron])}]
set row_height [expr {[$site getHeight] / double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [[ord::get_db] findMaster [regsub ^$plain_flop\$ [[$inst getMaster] getName] $scan_flop]]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / pow([$block getDbUnitsPerMicron], 2)}]
}
set core_height [expr {sqrt($cell_area / $utilization / $aspect)}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($aspect * $rows * $row_height / $site_width))}]
initialize_floorplan -site [$site getName] -rows $rows -sites $sites -core_space $core_margin
source $::env(FLOW_PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "Floorplan: cells %.1f um2, core %.2f x %.2f um, %d rows" $cell_area \
    [expr {$sites * $site_width}] [expr {$rows * $row_height}] $rows]

# Scan flops, with the enable on scan_en; chains are stitched after placement
puts "Scan flops: [scan_swap_flops $plain_flop $scan_flop scan_en]"

# Pins, all on the south edge, which faces the spine in both tile rows.
# Column c of the row owns a slot of the edge above its logic. Its inputs sit
# on M3 and its outputs on M5, three tracks apart, and the two outer M3
# tracks of the slot carry the narrow buses, centred on the tile.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set column_pitch [expr {[$core dx] / double($dbu) / $columns}]
set step_m3 [expr {3 * 0.036}]
set step_m5 [expr {3 * 0.048}]
# The M5 straps stand on every fourth column boundary, so a column must
# leave them room beside its outer M5 pins.
if {$column_pitch < 0.68} { error "column pitch $column_pitch um leaves no room for the M5 straps" }
proc column_x {column offset} {
    expr {$::core_left + ($column + 0.5) * $::column_pitch + $offset}
}

set row_width [llength [get_ports row_syndrome*]]
for {set column 0} {$column < $columns} {incr column} {
    if {$column < $row_width} {
        place_south_pin row_syndrome\[$column\] M3 [column_x $column -$step_m3] $pin_length
    }
    place_south_pin state_in\[$column\] M3 [column_x $column 0] $pin_length
    place_south_pin state_in\[[expr {128 + $column}]\] M3 [column_x $column $step_m3] $pin_length
    place_south_pin state_out\[$column\] M5 [column_x $column -$step_m5] $pin_length
    place_south_pin state_out\[[expr {128 + $column}]\] M5 [column_x $column 0] $pin_length
    place_south_pin event_data\[$column\] M5 [column_x $column $step_m5] $pin_length
}

# Row control, reset, clock and write-back beside the band controller, which
# sits under the middle of the tile, with clk on the middle column
set control {}
foreach bus {row_index row_valid row_parity row_history rst_n scan_en clk
             state_write state_write_index state_write_parity event_valid event_overflow event_first} {
    lappend control {*}[lsort -dictionary [lmap port [get_ports $bus] { get_full_name $port }]]
}
set column [expr {$columns / 2 - [lsearch $control clk]}]
foreach port $control {
    place_south_pin $port M3 [column_x $column [expr {2 * $step_m3}]] $pin_length
    incr column
}

# Register access, centred on the other outer track
set registers {}
foreach bus {config_valid config_write config_address config_wdata config_rdata} {
    lappend registers {*}[lsort -dictionary [lmap port [get_ports $bus] { get_full_name $port }]]
}
set column [expr {($columns - [llength $registers]) / 2}]
foreach port $registers {
    place_south_pin $port M3 [column_x $column [expr {-2 * $step_m3}]] $pin_length
    incr column
}

# Chain k starts and ends in the k-th eighth of the edge, where its flops are.
# Its pins take the outer M5 track of a column whose side next to it holds no
# M5 strap.
set span [expr {$columns / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    place_south_pin scan_in\[$chain\] M5 [column_x [expr {$chain * $span + 5}] [expr {2 * $step_m5}]] $pin_length
    place_south_pin scan_out\[$chain\] M5 [column_x [expr {$chain * $span + 10}] [expr {2 * $step_m5}]] $pin_length
}

# The port flops and the port buffers, some 1,800 cells, crowd the rows next
# to the pins. A band of 24 rows along the south edge is held to 70% so that
# the 880 pin wires find tracks into it. The band guides global placement only
# and goes before legalization, which would take the taps under it for faults.
set pin_band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + int(round(24 * $row_height * $dbu))}]]
$pin_band setMaxDensity 70

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source [file join [file dirname [info script]] power.tcl]

save_stage $build/floorplan floorplan
report_stage $build/floorplan floorplan
