# Top of the 1.25 GHz grade: the settings of the 1.06 GHz top, with the
# grade's folder, constraints and tiles

source flow/predecoder/setup.tcl

set build build/predecoder_1250
set sdc_flow constraints/predecoder_1250/flow.sdc
set constraints constraints/predecoder_1250

# A stage whose steps are those of the 1.06 GHz top runs that top's script
# on the settings above, without its own setup line and with the grade's
# constraints.
proc run_stage {script} {
    set file [open $script]
    set text [read $file]
    close $file
    if {![regsub {source \[file join [^\n]*setup\.tcl\]\n} $text {} text]} { error "$script no longer reads its setup as expected" }
    regsub -all {\[file dirname \[info script\]\]} $text [file dirname $script] text
    regsub -all {constraints/predecoder/} $text "$::constraints/" text
    uplevel #0 $text
}

# Clock tree. The row registers hang on early taps, in groups of
# neighbours along each band's row, with their lead on the other registers
# on placement estimates (ps). A group that lands more than the trim ahead
# of its target gets up to three buffers in front of its own. The early rows
# take part of the 100 ps across both levels, so the rest of the tree is
# built tighter than at 1.06 GHz, and the macros' lead is a little shorter.
set early_row_pattern {*.u_band.row_syndrome*}
set row_group_size 16
# With 42, as in release 1.3, a group of band 5 led by 47.5 ps at SS on
# the first layout with spares, over the 45 ps that its check allows.
set row_clock_lead 38
set row_clock_buffer_sizes {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_group_trim 3
set clock_delay_passes 3
set clock_delay_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
# The early rows pull the mean of all registers about 15 ps ahead of the
# others, whose late end must stay within 40 ps of it on port paths. Built
# to 30 ps, the tree left event_data of band 6 40.2 ps late on the first
# layout with spares.
set clock_skew_limit 24
set ram_clock_lead 45

# A macro pair's buffer is one of the strong sizes, and delay cells ahead
# of it trim the lead. Trimmed by its own size, as at 1.06 GHz, the pair
# got BUFx2 or BUFx3, and 50 fF of clock pins then saw 205 ps of slew at SS.
set ram_clock_buffer BUFx8_ASAP7_75t_SL
set ram_clock_buffer_sizes {BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Repair after the tree (ps). The hold round at FF alone times sign-off's
# own corner, with delay cells that no other step may use. Sign-off read
# the row inputs' hold 2 ps under the round's own figure on the first
# layout with spares, so it aims 1 ps above the 9 ps of release 1.3. The
# last round aims above the release's setup goal of +40 ps.
set hold_margin 10
set hold_margin_other 13
set global_route_hold_bias 30
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_setup_target 48

# Spare clusters in the spine (Specification, Spare cells). The sites aim
# 10 um inside the 40 um reach, for the cluster's width and legalization.
set spare_reach 30
set spare_least_cells 300
