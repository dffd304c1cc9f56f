# Top: settings, views and the plan's figures

set design predecoder
set build build/predecoder
set sdc_flow constraints/predecoder/flow.sdc

source flow/lib/common.tcl
source flow/lib/scan.tcl

# Blocks
set tile_master predecoder_tile
set ram_master fakeram7_64x256
set tile_lef $::env(TILE_LEF)
set ram_lef $::env(FLOW_PLATFORM_DIR)/lef/$ram_master.lef
set ram_lib $::env(FLOW_PLATFORM_DIR)/lib/NLDM/$ram_master.lib
set bands 8
set tiles_per_row 4

# Abstracts and timing views of both blocks. The macro has a typical view
# only, which serves every corner.
proc read_blocks {corner} {
    read_lef $::ram_lef
    read_lef $::tile_lef
    read_liberty $::ram_lib
    read_liberty $::env(TILE_LIB_$corner)
}

# Floorplan, in um. Every gap between blocks is a channel of at most 10 um.
set tile_gap 4.0
set tile_channel 9.72
set pair_channel 9.9
set back_to_back 2.0
set middle_channel 8.1
set channel_limit 10.0
set macro_halo 1.0
set row_min_width 3.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Layers
set signal_layers M2-M7
set stream_pin_layer M7
set control_pin_layer M4
set pin_length 0.5

# Supply: bumps at a 50 um pitch with 16 um pads, drop taken at the typical corner
set bump_pitch 50.0
set bump_pad 16.0
set supply_volts 0.70

# Scan: chains 0 to 63 on clk, each ahead of one tile chain, and chain 64 on reg_clk
set tile_chains 8
set register_chain 64
set plain_flop {DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)}
set scan_flop {SDFHx\1_ASAP7_75t_\2}
set scan_flop_pattern {SDFHx[1-3]_ASAP7_75t_(R|L|SL)}

# Placement
set place_density 0.45
