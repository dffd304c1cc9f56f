# Tile of revision B of the 1.25 GHz grade: the grade tile's settings, with
# revision B's folder and spare plan

source flow/predecoder_tile_1250/setup.tcl

set build build/predecoder_tile_1250_b

# Spare plan of revision B (Specification, Revision B of the 1.25 GHz grade).
# Every spare flop's clock pin goes on the free-running clock ahead of the
# tail store's gates, and every gate of a cluster has drive 2 or more.
set spare_clock_root 1
set spare_mix {
    flop_0 SDFHx1_ASAP7_75t_R
    flop_1 SDFHx1_ASAP7_75t_R
    nand2_0 NAND2x2_ASAP7_75t_R
    nand2_1 NAND2x2_ASAP7_75t_R
    nor2_0 NOR2x2_ASAP7_75t_R
    nor2_1 NOR2x2_ASAP7_75t_R
    inv_0 INVx2_ASAP7_75t_R
    inv_1 INVx2_ASAP7_75t_R
    ao21 AO21x2_ASAP7_75t_R
    oa21 OA21x2_ASAP7_75t_R
    xor2 XOR2x2_ASAP7_75t_R
    buf BUFx6f_ASAP7_75t_R
    tie TIELOx1_ASAP7_75t_R
}
