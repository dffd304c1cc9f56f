// Write-back: sends the state of the row above, once the next row has claimed from it.
// Rows 0 to 57 go to the ring buffer on the state port and rows 58 to 62 to the tail store.
// Row 63 is final as soon as it has claimed, since row 0 never claims from it, so its tail
// slot is loaded from the held syndrome and the free mask directly.

module tile_write_back
  import predecoder_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic [ROW_WIDTH-1:0]       syndrome,
  input  logic                       valid,
  input  logic [ROW_INDEX_WIDTH-1:0] index,
  input  logic                       parity,
  input  logic [ROW_WIDTH-1:0]       unclaimed_above,

  output logic                       state_write,
  output logic [ROW_INDEX_WIDTH-1:0] state_write_index,
  output logic                       state_write_parity,
  output logic [ROW_WIDTH-1:0]       write_syndrome,
  output logic [ROW_WIDTH-1:0]       write_unclaimed,
  output logic [ROW_WIDTH-1:0]       held_syndrome,
  output logic [TAIL_ROWS-1:0]       tail_select
);

  logic [ROW_WIDTH-1:0]       syndrome_2;
  logic [ROW_WIDTH-1:0]       syndrome_3;
  logic                       held_valid;
  logic [ROW_INDEX_WIDTH-1:0] held_index;
  logic                       held_parity;
  logic                       write_back;
  logic                       held_in_tail;

  // Syndrome to stage 4
  always_ff @(posedge clk) begin
    syndrome_2 <= syndrome;
    syndrome_3 <= syndrome_2;
  end

  // Row above, held until the next row claims from it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (valid) begin
      held_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid) begin
      held_syndrome <= syndrome_3;
      held_index <= index;
      held_parity <= parity;
    end
  end

  assign write_back = valid & held_valid;
  assign held_in_tail = held_index >= ROW_INDEX_WIDTH'(TAIL_FIRST_ROW);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write <= 1'b0;
      tail_select <= '0;
    end else begin
      state_write <= write_back & ~held_in_tail;
      for (int slot = 0; slot < TAIL_ROWS - 1; slot++) begin
        tail_select[slot] <= write_back & (held_index == ROW_INDEX_WIDTH'(TAIL_FIRST_ROW + slot));
      end
      tail_select[TAIL_ROWS-1] <= valid & (index == ROW_INDEX_WIDTH'(ROWS_PER_ROUND - 1));
    end
  end

  always_ff @(posedge clk) begin
    state_write_index <= held_index;
    state_write_parity <= held_parity;
    write_syndrome <= held_syndrome;
    write_unclaimed <= unclaimed_above;
  end

endmodule
