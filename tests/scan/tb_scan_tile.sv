// Scan shift through the eight chains of the tile's netlist

module tb_scan_tile;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_driver #(.CHAINS(CHAINS)) driver (.clk, .scan_en, .scan_in, .scan_out);

  // Reset inactive, functional inputs at rest
  predecoder_tile dut (
    .clk,
    .rst_n(1'b1),
    .row_valid(1'b0),
    .row_index('0),
    .row_parity(1'b0),
    .row_history(1'b0),
    .row_syndrome('0),
    .state_in('0),
    .state_write(),
    .state_write_index(),
    .state_write_parity(),
    .state_out(),
    .event_valid(),
    .event_overflow(),
    .event_first(),
    .event_data(),
    .config_valid(1'b0),
    .config_write(1'b0),
    .config_address('0),
    .config_wdata('0),
    .config_rdata(),
    .scan_en,
    .scan_in,
    .scan_out
  );
endmodule
