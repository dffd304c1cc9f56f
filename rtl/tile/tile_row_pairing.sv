// Row pairing: links adjacent defects of one patch and finds where each lies in its run.
// A run of linked defects is paired from its left end, so a defect at an even position of
// its run either leads a row pair or is left free. The position parity comes from a
// segmented prefix scan (Sklansky, log2 of the width in levels) that carries, to every
// check, whether the run it belongs to starts at an odd column.

module tile_row_pairing
  import predecoder_pkg::*;
(
  input  logic                 clk,
  input  logic [ROW_WIDTH-1:0] remaining,
  input  logic [ROW_WIDTH-1:0] column_edge,
  output logic [ROW_WIDTH-2:0] link,
  output logic [ROW_WIDTH-1:0] run_even
);

  localparam int LEVELS = $clog2(ROW_WIDTH);

  logic [ROW_WIDTH-2:0] link_next;
  logic [ROW_WIDTH-1:0] continues [LEVELS+1];
  logic [ROW_WIDTH-1:0] start_odd [LEVELS+1];
  logic [ROW_WIDTH-1:0] position_odd;

  // Links within a patch
  assign link_next = remaining[ROW_WIDTH-2:0] & remaining[ROW_WIDTH-1:1] & ~column_edge[ROW_WIDTH-2:0];

  // Run start parity scan
  always_comb begin
    continues[0] = {link_next, 1'b0};
    for (int c = 0; c < ROW_WIDTH; c++) begin
      start_odd[0][c] = ~continues[0][c] & c[0];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int c = 0; c < ROW_WIDTH; c++) begin
        if (c[level]) begin
          continues[level+1][c] = continues[level][c] & continues[level][((c >> level) << level) - 1];
          start_odd[level+1][c] = start_odd[level][c] | (continues[level][c] & start_odd[level][((c >> level) << level) - 1]);
        end else begin
          continues[level+1][c] = continues[level][c];
          start_odd[level+1][c] = start_odd[level][c];
        end
      end
    end

    for (int c = 0; c < ROW_WIDTH; c++) begin
      position_odd[c] = start_odd[LEVELS][c] ^ c[0];
    end
  end

  always_ff @(posedge clk) begin
    link <= link_next;
    run_even <= remaining & ~position_odd;
  end

endmodule
