// Tile with 4 SLVT cells of 10 (40%), beside tap and fill cells that do not count
module predecoder_tile (clk,
    a,
    y);
 input clk;
 input [1:0] a;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire q1;
 wire q2;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_SL FILLER_0_1 ();
 DECAPx2_ASAP7_75t_SL FILLER_0_2 ();
 BUFx4_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(n1));
 BUFx4_ASAP7_75t_SL clkbuf_1_clk (.A(n1),
    .Y(n2));
 NAND2x1_ASAP7_75t_R _1_ (.A(a[0]),
    .B(a[1]),
    .Y(n3));
 INVx1_ASAP7_75t_R _2_ (.A(n3),
    .Y(n4));
 AND2x2_ASAP7_75t_L _3_ (.A(n4),
    .B(q1),
    .Y(n5));
 OR2x2_ASAP7_75t_SL _4_ (.A(n5),
    .B(q2),
    .Y(n6));
 DFFHQNx1_ASAP7_75t_R \q1$_DFF_P_  (.CLK(n2),
    .D(n6),
    .QN(q1));
 DFFHQNx1_ASAP7_75t_R \q2$_DFF_P_  (.CLK(n2),
    .D(n5),
    .QN(q2));
 BUFx2_ASAP7_75t_SL output1 (.A(q1),
    .Y(y));
 BUFx2_ASAP7_75t_R input1 (.A(n4),
    .Y());
endmodule
