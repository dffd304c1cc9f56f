// Row intake: registers the row with its previous state and row-edge bit

module tile_intake
  import predecoder_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       row_valid,
  input  logic [ROW_INDEX_WIDTH-1:0] row_index,
  input  logic                       row_parity,
  input  logic                       row_history,
  input  logic [ROW_WIDTH-1:0]       row_syndrome,
  input  logic [STATE_WIDTH-1:0]     state_in,

  input  logic                       tail_row,
  input  logic [ROW_WIDTH-1:0]       tail_syndrome,
  input  logic [ROW_WIDTH-1:0]       tail_unclaimed,
  input  logic [ROWS_PER_ROUND-1:0]  row_edge_mask,

  output logic                       valid,
  output logic [ROW_INDEX_WIDTH-1:0] index,
  output logic                       parity,
  output logic                       row_edge,
  output logic [ROW_WIDTH-1:0]       syndrome,
  output logic [ROW_WIDTH-1:0]       previous_syndrome,
  output logic [ROW_WIDTH-1:0]       unclaimed
);

  logic                      use_state;
  logic                      use_tail;
  logic [ROWS_PER_ROUND-1:0] edge_above;

  // Previous state source
  assign use_state = row_history & ~tail_row;
  assign use_tail = row_history & tail_row;

  // Row j takes row_edge[j-1], and row 0 never pairs with the row above
  assign edge_above = {row_edge_mask[ROWS_PER_ROUND-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    index <= row_index;
    parity <= row_parity;
    row_edge <= edge_above[row_index];
    syndrome <= row_syndrome;
    previous_syndrome <= (state_in[ROW_WIDTH-1:0] & {ROW_WIDTH{use_state}}) | (tail_syndrome & {ROW_WIDTH{use_tail}});
    unclaimed <= (state_in[UNCLAIMED_BASE +: ROW_WIDTH] & {ROW_WIDTH{use_state}}) | (tail_unclaimed & {ROW_WIDTH{use_tail}});
  end

endmodule
