# Tile placement of the grade: global placement, scan chains, spare clusters, repair, legal placement

source [file join [file dirname [info script]] setup.tcl]
source flow/predecoder_1250/spares.tcl

read_views SS
read_db $build/floorplan/floorplan.odb
read_constraints $sdc_flow
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# The pin band guides global placement only
foreach blockage [[ord::get_db_block] getBlockages] { odb::dbBlockage_destroy $blockage }

# Scan chains in the order of the placed flops
scan_stitch_chains [scan_chain_order $scan_flop_pattern $scan_chains] scan_in scan_out

estimate_parasitics -placement
buffer_ports
repair_design
repair_ties

# Spares come after the chains and the tie repair, so that neither takes them
insert_spares $spare_reach $spare_least_cells

detailed_placement
improve_placement
check_placement
check_flow_faults

estimate_parasitics -placement
save_stage $build/place place
report_stage $build/place place
