module predecoder (clk,
    syndrome_a,
    syndrome_b,
    syndrome_c,
    event_q);
 input clk;
 input syndrome_a;
 input syndrome_b;
 input syndrome_c;
 output event_q;

 wire clk_trunk;
 wire row_a;

 BUFx8_ASAP7_75t_SL clkbuf_0_clk (.A(clk),
    .Y(clk_trunk));
 DFFHQNx1_ASAP7_75t_R \row$_DFF_P_  (.CLK(clk_trunk),
    .D(syndrome_a),
    .QN(row_a));
 predecoder_tile u_tile (.clk(clk_trunk),
    .row_a(row_a),
    .row_b(syndrome_b),
    .row_c(syndrome_c),
    .event_q(event_q));
endmodule
