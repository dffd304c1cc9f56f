// Band controller. It samples the band's stream, finds row 0 of a round from
// an idle gap, counts rows and keeps the round parity and the history flag.
// It drives the tile's row inputs from its input registers, reads the previous
// round's state from one ring-buffer macro and writes the tile's write-back to
// the other, and registers the tile's event word for the port.

module predecoder_band
  import predecoder_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset_n,
  output logic                   tile_reset_n,

  // Row stream
  input  logic                   syndrome_valid,
  input  logic [ROW_WIDTH-1:0]   syndrome_data,

  // Register block
  input  logic [7:0]             gap_limit,
  input  logic                   clear_align_error,
  input  logic                   clear_bist_drop,
  output logic [3:0]             status,

  // BIST sequencer
  input  logic                   bist_busy,
  input  logic                   bist_march,
  input  logic                   bist_write,
  input  logic [5:0]             bist_address,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  input  logic                   bist_finish,
  output logic [1:0]             bist_pass,
  output logic [1:0]             bist_fail,

  // Tile rows and state
  output logic                   row_valid,
  output logic [5:0]             row_index,
  output logic                   row_parity,
  output logic                   row_history,
  output logic [ROW_WIDTH-1:0]   row_syndrome,
  output logic [STATE_WIDTH-1:0] state_in,
  input  logic                   state_write,
  input  logic [5:0]             state_write_index,
  input  logic                   state_write_parity,
  input  logic [STATE_WIDTH-1:0] state_out,

  // Tile events
  input  logic                   tile_event_valid,
  input  logic                   tile_event_overflow,
  input  logic                   tile_event_first,
  input  logic [EVENT_WIDTH-1:0] tile_event_data,

  // Event port
  output logic                   event_valid,
  output logic                   event_overflow,
  output logic                   event_first,
  output logic [EVENT_WIDTH-1:0] event_data
);

  logic                   band_reset_n;
  logic [7:0]             idle_count;
  logic                   aligned;
  logic [5:0]             row_count;
  logic                   parity;
  logic                   armed;
  logic                   history;
  logic                   align_error;
  logic                   bist_drop;
  logic                   gap_reached;
  logic                   take;
  logic                   first_row;
  logic                   last_row;
  logic                   cut;

  logic                   read_enable;
  logic                   read_a;
  logic                   read_b;
  logic                   write_a;
  logic                   write_b;
  logic                   ram_a_ce;
  logic                   ram_a_we;
  logic [5:0]             ram_a_addr;
  logic                   ram_b_ce;
  logic                   ram_b_we;
  logic [5:0]             ram_b_addr;
  logic [STATE_WIDTH-1:0] ram_wd;
  logic [STATE_WIDTH-1:0] ram_a_rd;
  logic [STATE_WIDTH-1:0] ram_b_rd;

  logic                   march;
  logic                   march_write;
  logic [5:0]             march_address;
  logic                   march_data;
  logic                   check;
  logic                   expect_data;
  logic                   mismatch_a;
  logic                   mismatch_b;

  // Reset distribution
  always_ff @(posedge clk) begin
    band_reset_n <= core_reset_n;
  end

  assign tile_reset_n = band_reset_n;

  // Alignment
  assign gap_reached = !syndrome_valid && idle_count >= gap_limit;
  assign take = syndrome_valid && aligned && !bist_busy;
  assign first_row = row_count == 6'd0;
  assign last_row = row_count == 6'd63;
  assign cut = gap_reached && aligned && !first_row;

  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_busy || syndrome_valid) begin
      idle_count <= '0;
    end else if (idle_count != 8'hff) begin
      idle_count <= idle_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_busy) begin
      aligned <= 1'b0;
    end else if (gap_reached) begin
      aligned <= 1'b1;
    end
  end

  // Row count and round parity
  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_busy || cut) begin
      row_count <= '0;
    end else if (take) begin
      row_count <= row_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      parity <= 1'b0;
    end else if (take && last_row) begin
      parity <= !parity;
    end
  end

  // History
  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_busy || cut) begin
      armed <= 1'b0;
    end else if (take && first_row) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_busy || cut) begin
      history <= 1'b0;
    end else if (take && last_row && armed) begin
      history <= 1'b1;
    end
  end

  // Sticky status, a set wins over a clear on the same edge
  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      align_error <= 1'b0;
    end else if (cut) begin
      align_error <= 1'b1;
    end else if (clear_align_error) begin
      align_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      bist_drop <= 1'b0;
    end else if (bist_busy && syndrome_valid) begin
      bist_drop <= 1'b1;
    end else if (clear_bist_drop) begin
      bist_drop <= 1'b0;
    end
  end

  assign status = {bist_drop, align_error, history, aligned};

  // Input registers
  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      row_valid <= 1'b0;
      row_index <= '0;
      row_parity <= 1'b0;
      row_history <= 1'b0;
    end else begin
      row_valid <= take;
      row_index <= row_count;
      row_parity <= parity;
      row_history <= history;
    end
  end

  always_ff @(posedge clk) begin
    row_syndrome <= syndrome_data;
  end

  // Ring-buffer access
  // The read of a row is issued on the edge that samples it, at the count
  // before that edge. It is made whether or not a row arrives, to keep the
  // stream's valid bit off the macro enable. Parity 0
  // reads A and writes B, parity 1 the reverse. The write of row j-1 reaches
  // the macro 5 edges after row j is sampled, and only rows 1 to 58 start a
  // write, so every write lands before row 63 toggles the parity. A cut round
  // or BIST leaves the parity alone, and a reset clears it on the edge that
  // clears the tile's writes in flight. A write therefore always carries the
  // current parity and never meets a read on one macro. BIST drives the
  // macros only after its drain, when no write-back is left in flight.
  assign read_enable = history && row_count < 6'(TAIL_FIRST_ROW);
  assign read_a = read_enable && !parity;
  assign read_b = read_enable && parity;
  assign write_a = state_write && state_write_parity;
  assign write_b = state_write && !state_write_parity;

  assign ram_a_ce = march || read_a || write_a;
  assign ram_a_we = march ? march_write : write_a;
  assign ram_a_addr = march ? march_address : (write_a ? state_write_index : row_count);

  assign ram_b_ce = march || read_b || write_b;
  assign ram_b_we = march ? march_write : write_b;
  assign ram_b_addr = march ? march_address : (write_b ? state_write_index : row_count);

  assign ram_wd = march ? {STATE_WIDTH{march_data}} : state_out;

  predecoder_ram u_ram_a (
    .clk(clk),
    .ce_in(ram_a_ce),
    .we_in(ram_a_we),
    .addr_in(ram_a_addr),
    .wd_in(ram_wd),
    .rd_out(ram_a_rd)
  );

  predecoder_ram u_ram_b (
    .clk(clk),
    .ce_in(ram_b_ce),
    .we_in(ram_b_we),
    .addr_in(ram_b_addr),
    .wd_in(ram_wd),
    .rd_out(ram_b_rd)
  );

  assign state_in = row_parity ? ram_b_rd : ram_a_rd;

  // BIST command, one register stage from the sequencer
  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      march <= 1'b0;
      check <= 1'b0;
    end else begin
      march <= bist_march;
      check <= march && !march_write;
    end
  end

  always_ff @(posedge clk) begin
    march_write <= bist_write;
    march_address <= bist_address;
    march_data <= bist_data;
    expect_data <= march_data;
  end

  // BIST comparators
  assign mismatch_a = check && |(ram_a_rd ^ {STATE_WIDTH{expect_data}});
  assign mismatch_b = check && |(ram_b_rd ^ {STATE_WIDTH{expect_data}});

  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_clear) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= bist_fail | {mismatch_b, mismatch_a};
    end
  end

  always_ff @(posedge clk) begin
    if (!band_reset_n || bist_clear) begin
      bist_pass <= '0;
    end else if (bist_finish) begin
      bist_pass <= ~bist_fail;
    end
  end

  // Event port register
  always_ff @(posedge clk) begin
    if (!band_reset_n) begin
      event_valid <= 1'b0;
      event_overflow <= 1'b0;
      event_first <= 1'b0;
      event_data <= '0;
    end else begin
      event_valid <= tile_event_valid;
      event_overflow <= tile_event_overflow;
      event_first <= tile_event_first;
      event_data <= tile_event_data;
    end
  end

endmodule
