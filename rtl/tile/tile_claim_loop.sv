// Claim loop: pairs each local free defect with a free defect of the row above.
// The free mask of the last row taken is held across idle cycles and claimed from by the
// next row, which also makes the held row's unclaimed bits final. The loop closes in one
// cycle, with the new row's overflow as its latest input.

module tile_claim_loop
  import predecoder_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 valid,
  input  logic                 row_edge,
  input  logic                 overflow,
  input  logic [ROW_WIDTH-1:0] local_free,
  output logic [ROW_WIDTH-1:0] free,
  output logic [ROW_WIDTH-1:0] unclaimed_above
);

  logic [ROW_WIDTH-1:0] vertical;

  assign vertical = local_free & free & {ROW_WIDTH{~overflow & ~row_edge}};
  assign unclaimed_above = free & ~vertical;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free <= '0;
    end else if (valid) begin
      free <= local_free & ~vertical & {ROW_WIDTH{~overflow}};
    end
  end

endmodule
