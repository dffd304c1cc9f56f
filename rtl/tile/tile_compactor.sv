// Compactor: packs the marked checks of a row into up to eight event slots.
// Stage 5 gives every marked check its slot (group offset plus its place in the group),
// stage 6 gathers each slot's column and kind into the event word, and stage 7 is the
// output register. An overflowed row sends its defect vector instead.

module tile_compactor
  import predecoder_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [ROW_WIDTH-1:0]         time_like_in,
  input  logic [ROW_WIDTH-2:0]         row_pair_in,
  input  logic [ROW_WIDTH-1:0]         local_free_in,

  input  logic                         valid,
  input  logic [ROW_INDEX_WIDTH-1:0]   index,
  input  logic                         overflow,
  input  logic [EVENT_COUNT_WIDTH-1:0] event_count,
  input  logic [3:0]                   group_offset [GROUPS],
  input  logic [3:0]                   prefix [ROW_WIDTH],
  input  logic [ROW_WIDTH-1:0]         free,

  output logic                         event_valid,
  output logic                         event_overflow,
  output logic                         event_first,
  output logic [EVENT_WIDTH-1:0]       event_data
);

  localparam int PACKED_WIDTH = EVENT_ROW_LSB + ROW_INDEX_WIDTH;
  localparam int WORD_WIDTH = (ROW_WIDTH > PACKED_WIDTH) ? ROW_WIDTH : PACKED_WIDTH;

  logic [ROW_WIDTH-1:0]         time_like;
  logic [ROW_WIDTH-2:0]         row_pair;
  logic [ROW_WIDTH-1:0]         local_free;
  logic [ROW_WIDTH-1:0]         marked;
  logic [ROW_WIDTH-1:0]         defect;

  logic                         valid_5;
  logic [ROW_INDEX_WIDTH-1:0]   index_5;
  logic                         overflow_5;
  logic [EVENT_COUNT_WIDTH-1:0] event_count_5;
  logic [ROW_WIDTH-1:0]         take_5;
  logic [SLOT_INDEX_WIDTH-1:0]  slot_5 [ROW_WIDTH];
  logic [KIND_WIDTH-1:0]        kind_5 [ROW_WIDTH];

  logic [SLOT_WIDTH-1:0]        slot_event [EVENT_SLOTS];
  logic [PACKED_WIDTH-1:0]      packed_word;
  logic [WORD_WIDTH-1:0]        defect_word;

  logic                         valid_6;
  logic                         overflow_6;
  logic                         first_6;
  logic [WORD_WIDTH-1:0]        word_6;
  logic [WORD_WIDTH-1:0]        data_7;

  // Stage 4: marks of the row
  always_ff @(posedge clk) begin
    time_like <= time_like_in;
    row_pair <= row_pair_in;
    local_free <= local_free_in;
  end

  assign marked = time_like | {1'b0, row_pair} | local_free;
  assign defect = marked | {row_pair, 1'b0};

  // Stage 5: slot of every marked check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid;
    end
  end

  always_ff @(posedge clk) begin
    index_5 <= index;
    overflow_5 <= overflow;
    event_count_5 <= event_count;
  end

  for (genvar c = 0; c < ROW_WIDTH; c++) begin : check
    localparam int GROUP = c / GROUP_SIZE;

    logic [3:0] place;
    logic       fits;
    logic       pair;

    assign place = {1'b0, group_offset[GROUP][2:0]} + {1'b0, prefix[c][2:0]};
    assign fits = marked[c] & ~group_offset[GROUP][3] & ~prefix[c][3] & ~place[3];

    // On overflow no check gets a slot, so the same register carries the defect bit
    always_ff @(posedge clk) begin
      take_5[c] <= overflow ? defect[c] : fits;
    end

    if (c == ROW_WIDTH - 1) begin : last
      assign pair = 1'b0;
    end else begin : inner
      assign pair = row_pair[c];
    end

    always_ff @(posedge clk) begin
      if (local_free[c]) begin
        kind_5[c] <= free[c] ? KIND_FREE : KIND_VERTICAL;
      end else begin
        kind_5[c] <= pair ? KIND_ROW_PAIR : KIND_TIME_LIKE;
      end
    end

    // Check c can only reach slots 0 to c, so the low checks keep fewer slot bits
    if (c == 0) begin : first
      assign slot_5[c] = '0;
    end else begin : later
      localparam int BITS = ($clog2(c + 1) < SLOT_INDEX_WIDTH) ? $clog2(c + 1) : SLOT_INDEX_WIDTH;

      logic [BITS-1:0] slot;

      always_ff @(posedge clk) begin
        slot <= place[BITS-1:0];
      end

      assign slot_5[c] = SLOT_INDEX_WIDTH'(slot);
    end
  end

  // Stage 6: gather each slot
  always_comb begin
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      slot_event[k] = '0;
      for (int c = k; c < ROW_WIDTH; c++) begin
        if (take_5[c] && slot_5[c] == SLOT_INDEX_WIDTH'(k)) begin
          slot_event[k] = slot_event[k] | {kind_5[c], COLUMN_WIDTH'(c)};
        end
      end
    end
  end

  always_comb begin
    packed_word = '0;
    for (int k = 0; k < EVENT_SLOTS; k++) begin
      packed_word[k*SLOT_WIDTH +: SLOT_WIDTH] = slot_event[k];
    end
    packed_word[EVENT_COUNT_LSB +: EVENT_COUNT_WIDTH] = event_count_5;
    packed_word[EVENT_ROW_LSB +: ROW_INDEX_WIDTH] = index_5;
  end

  assign defect_word = WORD_WIDTH'(take_5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    overflow_6 <= overflow_5;
    first_6 <= index_5 == '0;
    word_6 <= overflow_5 ? defect_word : WORD_WIDTH'(packed_word);
  end

  // Stage 7: event output, all zero without a word
  always_ff @(posedge clk) begin
    if (!rst_n || !valid_6) begin
      event_valid <= 1'b0;
      event_overflow <= 1'b0;
      event_first <= 1'b0;
      data_7 <= '0;
    end else begin
      event_valid <= 1'b1;
      event_overflow <= overflow_6;
      event_first <= first_6;
      data_7 <= word_6;
    end
  end

  assign event_data = EVENT_WIDTH'(data_7);

endmodule
