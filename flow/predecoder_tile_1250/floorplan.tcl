# Tile floorplan of the grade: the 1.06 GHz tile's die, rows and pins, then
# scan flops, taps and power grid

source [file join [file dirname [info script]] setup.tcl]

read_views SS
read_verilog $build/synth/$design.v
link_design $design
read_constraints $sdc_flow

# Die, rows, tracks and signal pins as the 1.06 GHz tile has them, so the
# grade drops into the same place in the top
read_def -floorplan_initialize $build/floorplan/start.def
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set row_height [expr {[$site getHeight] / double($dbu)}]
set column_pitch [expr {[$core dx] / double($dbu) / $columns}]
puts [format "Floorplan: core %.2f x %.2f um, %d rows, utilization %.3f before the scan swap" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [llength [$block getRows]] [core_utilization]]

puts "Scan flops: [scan_swap_flops $plain_flop $scan_flop scan_en]"
puts [format "Utilization %.3f with the scan flops" [core_utilization]]

# The outline is fixed, so the grade's netlist must fill it as planned
if {abs([core_utilization] - $utilization) > 0.01} {
    error [format "the netlist fills %.3f of the 1.06 GHz outline, planned %.2f" [core_utilization] $utilization]
}

# The pin band of the 1.06 GHz tile: 24 rows along the south edge held to
# 70% in global placement, so that the 880 pin wires find tracks into it
set pin_band [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] \
    [expr {[$core yMin] + int(round(24 * $row_height * $dbu))}]]
$pin_band setMaxDensity 70

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

source flow/predecoder_tile/power.tcl

save_stage $build/floorplan floorplan
report_stage $build/floorplan floorplan
