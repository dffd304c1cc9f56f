// Shift clock, enable and patterns for the scan chains, and a log line a cycle

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  // 100 MHz shift clock
  localparam realtime HALF_PERIOD = 5ns;
  localparam realtime SAMPLE_LEAD = 1ns;

  // A 32-bit maximal-length LFSR a chain, each from its own seed, so that
  // a chain that comes out on another chain's port is seen
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] pattern [CHAINS];
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1000;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = (32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1))) | 32'h1;
    end
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][0];
        pattern[chain] = pattern[chain][0] ? (pattern[chain] >> 1) ^ TAPS : pattern[chain] >> 1;
      end
      #(HALF_PERIOD - SAMPLE_LEAD);
      $display("shift %0d %b %b", cycle, scan_in, scan_out);
      #(SAMPLE_LEAD) clk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
    end
    $display("shift end %0d", cycles);
    $finish;
  end
endmodule
