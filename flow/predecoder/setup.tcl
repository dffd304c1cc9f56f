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

# Setup at the slow corner and hold at both, in one session. The macro's
# typical view serves both corners.
proc read_corners {corners} {
    define_corners {*}$corners
    foreach lef $::env(FLOW_LEFS) { read_lef $lef }
    read_lef $::ram_lef
    read_lef $::tile_lef
    foreach corner $corners {
        foreach lib $::env(FLOW_LIBS_$corner) { read_liberty -corner $corner $lib }
        read_liberty -corner $corner $::ram_lib
        read_liberty -corner $corner $::env(TILE_LIB_$corner)
    }
    set_dont_use $::env(FLOW_DONT_USE)
}

# Clock tree, in SLVT as in the tile. The top's own skew limit leaves room
# for the spread of the tiles' insertion delays within the 100 ps across
# both levels.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_skew_limit 60
set clock_layers M4-M6

# Macro clock taps: lead on the registers (ps), reach of a tap (um)
set ram_clock_lead 50
set ram_clock_buffer BUFx4_ASAP7_75t_SL
set ram_clock_buffer_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set ram_tap_reach 80
set ram_tap_trials 16

# Hold buffers in all and those ahead of the macro inputs, as a line of the
# stage's summary. Hold repair names its buffers hold*, and a chain of them
# stands between a macro input and its driver.
proc report_hold_buffers {summary} {
    set block [ord::get_db_block]
    set total 0
    set ahead {}
    set deepest 0
    set inputs 0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { incr total }
        if {[[$inst getMaster] getName] ne $::ram_master} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] eq "clk"} continue
            incr inputs
            set depth 0
            while {1} {
                set driver {}
                foreach other [[$iterm getNet] getITerms] {
                    if {[$other isOutputSignal]} { set driver [$other getInst] }
                }
                if {$driver eq "" || ![string match hold* [$driver getName]]} break
                dict set ahead [$driver getName] 1
                incr depth
                foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} break }
            }
            set deepest [expr {max($deepest, $depth)}]
        }
    }
    set file [open $summary a]
    puts $file [format "hold_buffers   %d" $total]
    puts $file [format "macro_hold     %d on %d inputs, at most %d on one" [dict size $ahead] $inputs $deepest]
    close $file
}

# Repair after the tree (ps)
set setup_margin 20
set hold_margin 10

# Routing. M8 and M9 carry the supply alone.
set routing_adjustment 0.2
# Each threshold flavour has its own implant, so gaps beside its cells take
# fillers of the same flavour.
set fill_cells {}
foreach flavour {R L SL} {
    foreach fill {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${fill}_ASAP7_75t_$flavour
    }
}
