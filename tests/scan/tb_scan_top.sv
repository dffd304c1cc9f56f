// Scan shift through the 65 chains of the top's netlist, tiles included

module tb_scan_top;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 65;
  localparam int BANDS = 8;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (.clk, .scan_en, .scan_in, .scan_out);

  // Both clocks shift together; resets inactive, functional inputs at rest
  predecoder dut (
    .clk,
    .rst_n(1'b1),
    .syndrome_valid('0),
    .syndrome_data('0),
    .event_valid(),
    .event_overflow(),
    .event_first(),
    .event_data(),
    .reg_clk(clk),
    .reg_rst_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en,
    .scan_in,
    .scan_out
  );
endmodule
