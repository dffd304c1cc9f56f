module predecoder (clk,
    scan_en,
    scan_in,
    scan_out,
    reg_wdata,
    syndrome_data,
    syndrome_valid);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input reg_wdata;
 input [1:0] syndrome_data;
 input syndrome_valid;

 wire row_in0;
 wire row_hold1;
 wire row_hold2;
 wire row_d0;
 wire row_d1;
 wire row_q0;
 wire row_q1;
 wire row_si1;
 wire valid_held;
 wire valid_and;
 wire valid_q;
 wire valid_held_q;
 wire tile_valid;
 wire tile_parity;
 wire tile_scan;
 wire wdata_held;
 wire ram_we;
 wire tile_scan_in;

 HB1xp67_ASAP7_75t_R input1 (.A(syndrome_data[0]),
    .Y(row_in0));
 BUFx2_ASAP7_75t_R hold1 (.A(row_in0),
    .Y(row_hold1));
 BUFx2_ASAP7_75t_R hold2 (.A(row_hold1),
    .Y(row_hold2));
 BUFx4_ASAP7_75t_R hold3 (.A(row_hold2),
    .Y(row_d0));
 BUFx2_ASAP7_75t_R hold4 (.A(syndrome_data[1]),
    .Y(row_d1));
 SDFHx1_ASAP7_75t_R \row_syndrome[0]$_DFF_P_  (.CLK(clk),
    .D(row_d0),
    .QN(row_q0),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_R hold6 (.A(row_q0),
    .Y(row_si1));
 SDFHx1_ASAP7_75t_R \row_syndrome[1]$_DFF_P_  (.CLK(clk),
    .D(row_d1),
    .QN(row_q1),
    .SE(scan_en),
    .SI(row_si1));
 BUFx2_ASAP7_75t_R hold5 (.A(syndrome_valid),
    .Y(valid_held));
 AND2x2_ASAP7_75t_R _1_ (.A(valid_held),
    .B(row_q0),
    .Y(valid_and));
 SDFHx1_ASAP7_75t_R \row_valid$_DFF_P_  (.CLK(clk),
    .D(valid_and),
    .QN(valid_q),
    .SE(scan_en),
    .SI(row_q1));
 BUFx2_ASAP7_75t_R hold7 (.A(row_q1),
    .Y(tile_valid));
 BUFx2_ASAP7_75t_R hold9 (.A(valid_q),
    .Y(valid_held_q));
 INVx1_ASAP7_75t_R _2_ (.A(valid_held_q),
    .Y(tile_parity));
 BUFx2_ASAP7_75t_R hold8 (.A(reg_wdata),
    .Y(wdata_held));
 SDFHx1_ASAP7_75t_R \u_regs.wdata$_DFF_P_  (.CLK(clk),
    .D(wdata_held),
    .QN(scan_out),
    .SE(scan_en),
    .SI(tile_scan));
 BUFx2_ASAP7_75t_R hold10 (.A(valid_q),
    .Y(ram_we));
 fakeram7_64x256 u_sram (.clk(clk),
    .we_in(ram_we));
 BUFx2_ASAP7_75t_R hold11 (.A(scan_in),
    .Y(tile_scan_in));
 predecoder_tile u_tile (.clk(clk),
    .scan_in(tile_scan_in),
    .row_valid(tile_valid),
    .row_parity(tile_parity),
    .scan_out(tile_scan));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 DECAPx1_ASAP7_75t_R FILLER_0_2 ();
endmodule
