// Top with 2 SLVT cells of 10 (20%), two tiles and a macro
module predecoder (clk,
    a,
    y);
 input clk;
 input [1:0] a;
 output [1:0] y;

 wire c1;
 wire c2;
 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;

 FILLERxp5_ASAP7_75t_R FILLER_0_1 ();
 BUFx12f_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(c1));
 BUFx12f_ASAP7_75t_SL clkbuf_1_clk (.A(c1),
    .Y(c2));
 BUFx2_ASAP7_75t_R input1 (.A(a[0]),
    .Y(n1));
 BUFx2_ASAP7_75t_R input2 (.A(a[1]),
    .Y(n2));
 INVx1_ASAP7_75t_R _1_ (.A(n1),
    .Y(n3));
 INVx1_ASAP7_75t_R _2_ (.A(n2),
    .Y(n4));
 AND2x2_ASAP7_75t_R _3_ (.A(n3),
    .B(n4),
    .Y(n5));
 DFFHQNx1_ASAP7_75t_R \q$_DFF_P_  (.CLK(c2),
    .D(n5),
    .QN(n6));
 BUFx2_ASAP7_75t_L output1 (.A(n6),
    .Y(y[0]));
 BUFx2_ASAP7_75t_L output2 (.A(n7),
    .Y(y[1]));
 predecoder_tile \g_band[0].u_tile  (.clk(c2),
    .a({n3,
    n4}),
    .y(n7));
 predecoder_tile \g_band[1].u_tile  (.clk(c2),
    .a({n4,
    n3}),
    .y());
 fakeram7_64x256 \g_band[0].u_band.u_ram_a.u_sram  (.clk(c2));
endmodule
