// Tail store: final state of rows 58 to 63, kept for the same rows of the next round.
// Each slot has its own clock gate and is loaded one edge after its row's state is final:
// rows 58 to 62 from the write-back registers, row 63 from the held syndrome and the free
// mask. The slot of a row is read as the row enters, long before it is rewritten.

module tile_tail_store
  import predecoder_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  input  logic [TAIL_ROWS-1:0]       write_select,
  input  logic [ROW_WIDTH-1:0]       write_syndrome,
  input  logic [ROW_WIDTH-1:0]       write_unclaimed,
  input  logic [ROW_WIDTH-1:0]       last_syndrome,
  input  logic [ROW_WIDTH-1:0]       last_unclaimed,

  input  logic [ROW_INDEX_WIDTH-1:0] read_index,
  output logic                       read_hit,
  output logic [ROW_WIDTH-1:0]       read_syndrome,
  output logic [ROW_WIDTH-1:0]       read_unclaimed
);

  logic [TAIL_ROWS-1:0] read_select;
  logic [ROW_WIDTH-1:0] selected_syndrome [TAIL_ROWS];
  logic [ROW_WIDTH-1:0] selected_unclaimed [TAIL_ROWS];

  for (genvar slot = 0; slot < TAIL_ROWS; slot++) begin : slots
    logic                 slot_clock;
    logic [ROW_WIDTH-1:0] syndrome;
    logic [ROW_WIDTH-1:0] unclaimed;

    clock_gate gate (
      .clock(clk),
      .enable(write_select[slot]),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    if (slot == TAIL_ROWS - 1) begin : last_row
      always_ff @(posedge slot_clock) begin
        syndrome <= last_syndrome;
        unclaimed <= last_unclaimed;
      end
    end else begin : other_row
      always_ff @(posedge slot_clock) begin
        syndrome <= write_syndrome;
        unclaimed <= write_unclaimed;
      end
    end

    assign read_select[slot] = read_index == ROW_INDEX_WIDTH'(TAIL_FIRST_ROW + slot);
    assign selected_syndrome[slot] = syndrome & {ROW_WIDTH{read_select[slot]}};
    assign selected_unclaimed[slot] = unclaimed & {ROW_WIDTH{read_select[slot]}};
  end

  assign read_hit = |read_select;

  always_comb begin
    read_syndrome = '0;
    read_unclaimed = '0;
    for (int slot = 0; slot < TAIL_ROWS; slot++) begin
      read_syndrome = read_syndrome | selected_syndrome[slot];
      read_unclaimed = read_unclaimed | selected_unclaimed[slot];
    end
  end

endmodule
