# Top of revision B of the 1.25 GHz grade: the grade top's settings, with
# revision B's folder, tiles and spare plan

source flow/predecoder_1250/setup.tcl

set build build/predecoder_1250_b

# Spare plan of revision B (Specification, Revision B of the 1.25 GHz grade).
# Each spare flop runs on the free-running tree of its own domain, and the
# sites cover the clk and reg_clk registers apart. The top's spare gates
# are SLVT with drive 2 or more: on the first layout's metal trial one RVT
# AO21x2 or OA21x2 stage with its detour cost 48 to 62 ps of setup at SS on
# the read data and the counts, over the 45 ps that the plan allows.
set spare_clock_root 1
set spare_mix {
    flop_0 SDFHx1_ASAP7_75t_R
    flop_1 SDFHx1_ASAP7_75t_R
    nand2_0 NAND2x2_ASAP7_75t_SL
    nand2_1 NAND2x2_ASAP7_75t_SL
    nor2_0 NOR2x2_ASAP7_75t_SL
    nor2_1 NOR2x2_ASAP7_75t_SL
    inv_0 INVx2_ASAP7_75t_SL
    inv_1 INVx2_ASAP7_75t_SL
    ao21 AO21x2_ASAP7_75t_SL
    oa21 OA21x2_ASAP7_75t_SL
    xor2 XOR2x2_ASAP7_75t_SL
    buf BUFx6f_ASAP7_75t_SL
    tie TIELOx1_ASAP7_75t_R
}

# A fix is likeliest in the register block and at the overflow counts, so
# a cluster stands at the centre of the block's access registers, one among
# the read data registers, which the placer puts beside the counts and the
# tiles' read data, and one beside each band's count. The placer puts the
# counts of several bands within a few microns of each other, and a cluster
# within 10 um of a count's centre serves it. With a cluster for each of
# the eight, the top's spares came to 2.08% of its cells.
set spare_anchor_merge 10
set spare_anchors [list register_block {^u_regs\.(decoded|performed|latched|write)\$} read_data {^u_reg_port\.read_data}]
for {set band 0} {$band < 8} {incr band} {
    set bits {}
    for {set bit [expr {16 * $band}]} {$bit < 16 * ($band + 1)} {incr bit} { lappend bits $bit }
    lappend spare_anchors count_$band "^u_regs\\.overflow_count\\\\?\\\[([join $bits |])\\\\?\\\]"
}

# Scan order by clock group: chain 8b+k takes row group k of band b, whose
# bits the clock stage hangs on one early tap. In release 1.4 a chain's row
# registers came from two groups and hopped between their taps, which took
# 33 of the top's 49 scan hold cells on the first layout of revision B.
set row_groups_by_bit 1

# The clock stage then stitches each chain's main-tree flops again by the
# leaves of the tree, latest first (Specification, Scan order by clock
# group). With the row groups alone, 30 hold cells stayed on scan paths,
# all between flops of the main tree.
set scan_order_by_leaf 1


# Port registers that arrive late on the mean of the port registers get a
# larger clock buffer ahead of them at the clock stage (ps at SS on
# placement estimates). With the builder's bound alone, band 3's event
# registers arrived 41.0 ps after that mean at sign-off on the layout with
# SLVT spares, over the 40 ps that sign-off allows, behind a BUFx4 at the
# fifth level that drives 17.7 fF. The clock stage's estimate of the same
# layout read 27.9 ps, so the target is set 18 ps under sign-off's bound.
# A builder's bound of 20 ps instead of 24 made the tree 42 ps longer, and
# a row group then led the mean by 1 ps.
set port_skew_target 22
set port_skew_passes 6
set port_skew_sizes {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
