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

# Clock tree, one threshold flavour. SLVT keeps the insertion delay short,
# and with it the part of it that the 5% derates turn into skew.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_skew_limit 80
set clock_layers M4-M6

# Repair after the tree (ps). The hold margin covers the few ps that the
# tile loses in flat timing at the top.
set setup_margin 20
set hold_margin 10

# Routing
set route_threads 8

# A fifth of each layer is kept back from global routing for pin access.
# The compactor's slot crossbar overflowed the stock quarter by a few tracks
# with free tracks left, and detailed routing has never needed more.
set routing_adjustment 0.20

# Each threshold flavour has its own implant, so gaps beside its cells take
# fillers of the same flavour.
set fill_cells {}
foreach flavour {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}

# Setup at the slow corner and hold at both, in one session
proc read_corners {corners} {
    define_corners {*}$corners
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    foreach corner $corners {
        foreach lib $::env(FLOW_LIBS_$corner) { read_liberty -corner $corner $lib }
    }
    set_dont_use $::env(FLOW_DONT_USE)
}
