# Tile settings shared by its stages

set design predecoder_tile
set build build/predecoder_tile
set sdc_flow constraints/predecoder_tile/flow.sdc

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl

# Floorplan
set utilization 0.62
set aspect 1.5
set core_margin 1.08
set columns 128
set pin_length 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Layers
set signal_layers M2-M6
set column_pin_layers {M3 M5}
set power_pin_layer M6

# Scan
set scan_chains 8
set plain_flop {DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)}
set scan_flop {SDFHx\1_ASAP7_75t_\2}
set scan_flop_pattern {SDFHx[1-3]_ASAP7_75t_(R|L|SL)}

# Placement
set place_density 0.70
