// Hazard arbiter: settles which claim each defect takes

module tile_hazard_arbiter
  import predecoder_pkg::*;
(
  input  logic                 clk,
  input  logic [ROW_WIDTH-1:0] time_like_in,
  input  logic [ROW_WIDTH-2:0] link,
  input  logic [ROW_WIDTH-1:0] run_even,
  output logic [ROW_WIDTH-1:0] time_like,
  output logic [ROW_WIDTH-2:0] row_pair,
  output logic [ROW_WIDTH-1:0] local_free
);

  // Time-like pairs were taken out of the runs, so they win by construction
  always_ff @(posedge clk) begin
    time_like <= time_like_in;
    row_pair <= run_even[ROW_WIDTH-2:0] & link;
    local_free <= run_even & ~{1'b0, link};
  end

endmodule
