module predecoder_tile (clk,
    row_a,
    row_b,
    row_c,
    event_q);
 input clk;
 input row_a;
 input row_b;
 input row_c;
 output event_q;

 wire clk_leaf;
 wire sum;
 wire first_qn;

 BUFx4_ASAP7_75t_SL clkbuf_leaf_0 (.A(clk),
    .Y(clk_leaf));
 FAx1_ASAP7_75t_R _1_ (.SN(sum),
    .A(row_a),
    .B(row_b),
    .CI(row_c));
 DFFHQNx1_ASAP7_75t_R \first$_DFF_P_  (.CLK(clk_leaf),
    .D(sum),
    .QN(first_qn));
 DFFHQNx1_ASAP7_75t_R \second$_DFF_P_  (.CLK(clk_leaf),
    .D(first_qn),
    .QN(event_q));
endmodule
