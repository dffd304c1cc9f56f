// Event counting: every marked check (time-like pair, row pair or local free defect) is one
// event. In stage 3 each group of 16 checks gets its count and, for every check, the number
// of marked checks to its left within the group. In stage 4 the group counts are summed into
// each group's offset and the row's total, which sets the overflow for the claim loop.

module tile_event_count
  import predecoder_pkg::*;
(
  input  logic                         clk,
  input  logic [ROW_WIDTH-1:0]         time_like,
  input  logic [ROW_WIDTH-1:0]         run_even,

  output logic                         overflow_next,
  output logic                         overflow,
  output logic [EVENT_COUNT_WIDTH-1:0] event_count,
  output logic [3:0]                   group_offset [GROUPS],
  output logic [3:0]                   prefix [ROW_WIDTH]
);

  localparam int GROUP_LEVELS = $clog2(GROUP_SIZE);
  localparam int TOTAL_WIDTH = $clog2(ROW_WIDTH + 1);
  localparam int GROUP_COUNT_WIDTH = $clog2(GROUP_SIZE + 1);
  localparam int GROUPS_LEVELS = $clog2(GROUPS);

  logic [ROW_WIDTH-1:0]         marked;
  logic [GROUP_COUNT_WIDTH-1:0] group_count [GROUPS];
  logic [TOTAL_WIDTH-1:0]       running [GROUPS_LEVELS+1][GROUPS];
  logic [TOTAL_WIDTH-1:0]       total;

  assign marked = time_like | run_even;

  // Stage 3: group counts and in-group prefix counts
  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int FIRST = g * GROUP_SIZE;
    localparam int SIZE = (ROW_WIDTH - FIRST < GROUP_SIZE) ? ROW_WIDTH - FIRST : GROUP_SIZE;

    logic [GROUP_COUNT_WIDTH-1:0] inclusive [GROUP_LEVELS+1][SIZE];

    always_comb begin
      for (int i = 0; i < SIZE; i++) begin
        inclusive[0][i] = GROUP_COUNT_WIDTH'(marked[FIRST+i]);
      end
      for (int level = 0; level < GROUP_LEVELS; level++) begin
        for (int i = 0; i < SIZE; i++) begin
          if (i[level]) begin
            inclusive[level+1][i] = inclusive[level][i] + inclusive[level][((i >> level) << level) - 1];
          end else begin
            inclusive[level+1][i] = inclusive[level][i];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      group_count[g] <= GROUP_COUNT_WIDTH'(inclusive[GROUP_LEVELS][SIZE-1]);
    end

    // The first check of a group has no checks to its left
    assign prefix[FIRST] = 4'd0;

    // The count left of check i is at most i, so it is kept in just enough bits and held
    // through stage 4 for the slot index
    for (genvar i = 1; i < SIZE; i++) begin : check
      localparam int BITS = $clog2(i + 1);

      logic [BITS-1:0] left_count;
      logic [BITS-1:0] left_count_held;

      always_ff @(posedge clk) begin
        left_count <= BITS'(inclusive[GROUP_LEVELS][i-1]);
        left_count_held <= left_count;
      end

      assign prefix[FIRST+i] = 4'(left_count_held);
    end
  end

  // Stage 4: running sum of the group counts
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      running[0][g] = TOTAL_WIDTH'(group_count[g]);
    end
    for (int level = 0; level < GROUPS_LEVELS; level++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g[level]) begin
          running[level+1][g] = running[level][g] + running[level][((g >> level) << level) - 1];
        end else begin
          running[level+1][g] = running[level][g];
        end
      end
    end
  end

  assign total = running[GROUPS_LEVELS][GROUPS-1];
  assign overflow_next = total > TOTAL_WIDTH'(EVENT_SLOTS);

  always_ff @(posedge clk) begin
    overflow <= overflow_next;
    event_count <= total[EVENT_COUNT_WIDTH-1:0];
  end

  // Offsets at or above the slot count only say that the group gets no slot
  assign group_offset[0] = 4'd0;

  for (genvar g = 1; g < GROUPS; g++) begin : offset
    logic       full;
    logic [2:0] low;

    always_ff @(posedge clk) begin
      full <= running[GROUPS_LEVELS][g-1] >= TOTAL_WIDTH'(EVENT_SLOTS);
      low <= running[GROUPS_LEVELS][g-1][2:0];
    end

    assign group_offset[g] = {full, low};
  end

endmodule
