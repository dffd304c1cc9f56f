// Predecoder tile: one band, one row a cycle, event word seven edges after the row

module predecoder_tile
  import predecoder_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            row_valid,
  input  logic [ROW_INDEX_WIDTH-1:0]      row_index,
  input  logic                            row_parity,
  input  logic                            row_history,
  input  logic [ROW_WIDTH-1:0]            row_syndrome,
  input  logic [STATE_WIDTH-1:0]          state_in,

  output logic                            state_write,
  output logic [ROW_INDEX_WIDTH-1:0]      state_write_index,
  output logic                            state_write_parity,
  output logic [STATE_WIDTH-1:0]          state_out,

  output logic                            event_valid,
  output logic                            event_overflow,
  output logic                            event_first,
  output logic [EVENT_WIDTH-1:0]          event_data,

  input  logic                            config_valid,
  input  logic                            config_write,
  input  logic [CONFIG_ADDRESS_WIDTH-1:0] config_address,
  input  logic [CONFIG_DATA_WIDTH-1:0]    config_wdata,
  output logic [CONFIG_DATA_WIDTH-1:0]    config_rdata,

  input  logic                            scan_en,
  input  logic [TILE_SCAN_CHAINS-1:0]     scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]     scan_out
);

  // Masks
  logic [ROW_WIDTH-1:0]         column_edge;
  logic [ROWS_PER_ROUND-1:0]    row_edge_mask;

  // Tail store read
  logic                         tail_row;
  logic [ROW_WIDTH-1:0]         tail_syndrome;
  logic [ROW_WIDTH-1:0]         tail_unclaimed;

  // Stage 1
  logic                         valid_1;
  logic [ROW_INDEX_WIDTH-1:0]   index_1;
  logic                         parity_1;
  logic                         row_edge_1;
  logic [ROW_WIDTH-1:0]         syndrome_1;
  logic [ROW_WIDTH-1:0]         previous_syndrome_1;
  logic [ROW_WIDTH-1:0]         unclaimed_1;

  // Stage 2
  logic                         valid_2;
  logic [ROW_INDEX_WIDTH-1:0]   index_2;
  logic                         parity_2;
  logic                         row_edge_2;
  logic [ROW_WIDTH-1:0]         remaining;
  logic [ROW_WIDTH-1:0]         time_like_2;
  logic [ROW_WIDTH-2:0]         link_2;
  logic [ROW_WIDTH-1:0]         run_even_2;

  // Stage 3
  logic                         valid_3;
  logic [ROW_INDEX_WIDTH-1:0]   index_3;
  logic                         parity_3;
  logic                         row_edge_3;
  logic [ROW_WIDTH-1:0]         time_like_3;
  logic [ROW_WIDTH-2:0]         row_pair_3;
  logic [ROW_WIDTH-1:0]         local_free_3;

  // Stage 4
  logic                         valid_4;
  logic [ROW_INDEX_WIDTH-1:0]   index_4;
  logic                         overflow;
  logic                         overflow_4;
  logic [EVENT_COUNT_WIDTH-1:0] event_count_4;
  logic [3:0]                   group_offset_4 [GROUPS];
  logic [3:0]                   prefix_4 [ROW_WIDTH];
  logic [ROW_WIDTH-1:0]         free_4;
  logic [ROW_WIDTH-1:0]         unclaimed_above;
  logic [ROW_WIDTH-1:0]         write_syndrome;
  logic [ROW_WIDTH-1:0]         write_unclaimed;
  logic [ROW_WIDTH-1:0]         held_syndrome;
  logic [TAIL_ROWS-1:0]         tail_select;

  // Row control through stage 4
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    index_2 <= index_1;
    index_3 <= index_2;
    index_4 <= index_3;
    parity_2 <= parity_1;
    parity_3 <= parity_2;
    row_edge_2 <= row_edge_1;
    row_edge_3 <= row_edge_2;
  end

  // Band registers
  tile_config config_registers (
    .clk(clk),
    .rst_n(rst_n),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_wdata(config_wdata),
    .config_rdata(config_rdata),
    .row_valid(row_valid),
    .row_index(row_index),
    .column_edge(column_edge),
    .row_edge(row_edge_mask)
  );

  // Stage 1
  tile_intake intake (
    .clk(clk),
    .rst_n(rst_n),
    .row_valid(row_valid),
    .row_index(row_index),
    .row_parity(row_parity),
    .row_history(row_history),
    .row_syndrome(row_syndrome),
    .state_in(state_in),
    .tail_row(tail_row),
    .tail_syndrome(tail_syndrome),
    .tail_unclaimed(tail_unclaimed),
    .row_edge_mask(row_edge_mask),
    .valid(valid_1),
    .index(index_1),
    .parity(parity_1),
    .row_edge(row_edge_1),
    .syndrome(syndrome_1),
    .previous_syndrome(previous_syndrome_1),
    .unclaimed(unclaimed_1)
  );

  // Stage 2
  for (genvar c = 0; c < ROW_WIDTH; c++) begin : check
    tile_check_unit unit (
      .clk(clk),
      .syndrome(syndrome_1[c]),
      .previous_syndrome(previous_syndrome_1[c]),
      .unclaimed(unclaimed_1[c]),
      .remaining(remaining[c]),
      .time_like(time_like_2[c])
    );
  end

  tile_row_pairing row_pairing (
    .clk(clk),
    .remaining(remaining),
    .column_edge(column_edge),
    .link(link_2),
    .run_even(run_even_2)
  );

  // Stage 3
  tile_hazard_arbiter hazard_arbiter (
    .clk(clk),
    .time_like_in(time_like_2),
    .link(link_2),
    .run_even(run_even_2),
    .time_like(time_like_3),
    .row_pair(row_pair_3),
    .local_free(local_free_3)
  );

  // Stages 3 and 4
  tile_event_count event_counting (
    .clk(clk),
    .time_like(time_like_2),
    .run_even(run_even_2),
    .overflow_next(overflow),
    .overflow(overflow_4),
    .event_count(event_count_4),
    .group_offset(group_offset_4),
    .prefix(prefix_4)
  );

  // Stage 4
  tile_claim_loop claim_loop (
    .clk(clk),
    .rst_n(rst_n),
    .valid(valid_3),
    .row_edge(row_edge_3),
    .overflow(overflow),
    .local_free(local_free_3),
    .free(free_4),
    .unclaimed_above(unclaimed_above)
  );

  tile_write_back row_write_back (
    .clk(clk),
    .rst_n(rst_n),
    .syndrome(syndrome_1),
    .valid(valid_3),
    .index(index_3),
    .parity(parity_3),
    .unclaimed_above(unclaimed_above),
    .state_write(state_write),
    .state_write_index(state_write_index),
    .state_write_parity(state_write_parity),
    .write_syndrome(write_syndrome),
    .write_unclaimed(write_unclaimed),
    .held_syndrome(held_syndrome),
    .tail_select(tail_select)
  );

  always_comb begin
    state_out = '0;
    state_out[ROW_WIDTH-1:0] = write_syndrome;
    state_out[UNCLAIMED_BASE +: ROW_WIDTH] = write_unclaimed;
  end

  // Written on edge 5, read on edge 1 of the same row in the next round
  tile_tail_store tail_store (
    .clk(clk),
    .scan_en(scan_en),
    .write_select(tail_select),
    .write_syndrome(write_syndrome),
    .write_unclaimed(write_unclaimed),
    .last_syndrome(held_syndrome),
    .last_unclaimed(free_4),
    .read_index(row_index),
    .read_hit(tail_row),
    .read_syndrome(tail_syndrome),
    .read_unclaimed(tail_unclaimed)
  );

  // Stages 4 to 7
  tile_compactor compactor (
    .clk(clk),
    .rst_n(rst_n),
    .time_like_in(time_like_3),
    .row_pair_in(row_pair_3),
    .local_free_in(local_free_3),
    .valid(valid_4),
    .index(index_4),
    .overflow(overflow_4),
    .event_count(event_count_4),
    .group_offset(group_offset_4),
    .prefix(prefix_4),
    .free(free_4),
    .event_valid(event_valid),
    .event_overflow(event_overflow),
    .event_first(event_first),
    .event_data(event_data)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
