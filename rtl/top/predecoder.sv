// Predecoder top: eight bands, each a controller with two ring-buffer macros
// and a tile, and the shared register port, register block, BIST sequencer
// and reset synchronizers.

module predecoder
  import predecoder_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Syndrome rows
  input  logic [BANDS-1:0]         syndrome_valid,
  input  logic [BANDS*128-1:0]     syndrome_data,

  // Event words
  output logic [BANDS-1:0]         event_valid,
  output logic [BANDS-1:0]         event_overflow,
  output logic [BANDS-1:0]         event_first,
  output logic [BANDS*128-1:0]     event_data,

  // Register port
  input  logic                     reg_clk,
  input  logic                     reg_rst_n,
  input  logic                     reg_req,
  input  logic                     reg_write,
  input  logic [11:0]              reg_addr,
  input  logic [31:0]              reg_wdata,
  output logic                     reg_ack,
  output logic [31:0]              reg_rdata,

  // Scan
  input  logic                     scan_en,
  input  logic [64:0]              scan_in,
  output logic [64:0]              scan_out
);

  logic                                   core_reset_n;
  logic                                   shared_reset_n;
  logic                                   port_reset_core_n;

  logic                                   access_start;
  logic                                   access_write;
  logic [11:0]                            access_address;
  logic [31:0]                            access_wdata;
  logic                                   access_busy;
  logic                                   access_done;
  logic [31:0]                            access_rdata;

  logic [BANDS-1:0]                       config_valid;
  logic                                   config_write;
  logic [CONFIG_ADDRESS_WIDTH-1:0]        config_address;
  logic [CONFIG_DATA_WIDTH-1:0]           config_wdata;
  logic [BANDS-1:0][CONFIG_DATA_WIDTH-1:0] config_rdata;

  logic [7:0]                             gap_limit;
  logic [4*BANDS-1:0]                     band_status;
  logic [BANDS-1:0]                       clear_align_error;
  logic [BANDS-1:0]                       clear_bist_drop;

  logic                                   bist_start;
  logic                                   bist_busy;
  logic                                   bist_done;
  logic                                   bist_march;
  logic                                   bist_write;
  logic [5:0]                             bist_address;
  logic                                   bist_data;
  logic                                   bist_clear;
  logic                                   bist_finish;
  logic [2*BANDS-1:0]                     bist_pass;
  logic [2*BANDS-1:0]                     bist_fail;

  // Core reset: synchronizer, then one distribution register for the shared
  // logic here and one in each band controller
  reset_sync u_core_reset_sync (
    .clock(clk),
    .reset_in_n(rst_n),
    .reset_out_n(core_reset_n)
  );

  always_ff @(posedge clk) begin
    shared_reset_n <= core_reset_n;
  end

  // Register port and registers
  predecoder_reg_port u_reg_port (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .clk(clk),
    .core_reset_n(shared_reset_n),
    .port_reset_core_n(port_reset_core_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  predecoder_regs u_regs (
    .clk(clk),
    .reset_n(shared_reset_n),
    .port_reset_n(port_reset_core_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_busy(access_busy),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_wdata(config_wdata),
    .config_rdata(config_rdata),
    .gap_limit(gap_limit),
    .band_status(band_status),
    .clear_align_error(clear_align_error),
    .clear_bist_drop(clear_bist_drop),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail)
  );

  // BIST
  predecoder_bist u_bist (
    .clk(clk),
    .reset_n(shared_reset_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .march(bist_march),
    .write(bist_write),
    .address(bist_address),
    .data(bist_data),
    .clear(bist_clear),
    .finish(bist_finish)
  );

  // Bands
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    logic                   tile_reset_n;
    logic                   row_valid;
    logic [5:0]             row_index;
    logic                   row_parity;
    logic                   row_history;
    logic [ROW_WIDTH-1:0]   row_syndrome;
    logic [STATE_WIDTH-1:0] state_in;
    logic                   state_write;
    logic [5:0]             state_write_index;
    logic                   state_write_parity;
    logic [STATE_WIDTH-1:0] state_out;
    logic                   tile_event_valid;
    logic                   tile_event_overflow;
    logic                   tile_event_first;
    logic [EVENT_WIDTH-1:0] tile_event_data;

    predecoder_band u_band (
      .clk(clk),
      .core_reset_n(core_reset_n),
      .tile_reset_n(tile_reset_n),
      .syndrome_valid(syndrome_valid[b]),
      .syndrome_data(syndrome_data[128*b +: ROW_WIDTH]),
      .gap_limit(gap_limit),
      .clear_align_error(clear_align_error[b]),
      .clear_bist_drop(clear_bist_drop[b]),
      .status(band_status[4*b +: 4]),
      .bist_busy(bist_busy),
      .bist_march(bist_march),
      .bist_write(bist_write),
      .bist_address(bist_address),
      .bist_data(bist_data),
      .bist_clear(bist_clear),
      .bist_finish(bist_finish),
      .bist_pass(bist_pass[2*b +: 2]),
      .bist_fail(bist_fail[2*b +: 2]),
      .row_valid(row_valid),
      .row_index(row_index),
      .row_parity(row_parity),
      .row_history(row_history),
      .row_syndrome(row_syndrome),
      .state_in(state_in),
      .state_write(state_write),
      .state_write_index(state_write_index),
      .state_write_parity(state_write_parity),
      .state_out(state_out),
      .tile_event_valid(tile_event_valid),
      .tile_event_overflow(tile_event_overflow),
      .tile_event_first(tile_event_first),
      .tile_event_data(tile_event_data),
      .event_valid(event_valid[b]),
      .event_overflow(event_overflow[b]),
      .event_first(event_first[b]),
      .event_data(event_data[128*b +: 128])
    );

    predecoder_tile u_tile (
      .clk(clk),
      .rst_n(tile_reset_n),
      .row_valid(row_valid),
      .row_index(row_index),
      .row_parity(row_parity),
      .row_history(row_history),
      .row_syndrome(row_syndrome),
      .state_in(state_in),
      .state_write(state_write),
      .state_write_index(state_write_index),
      .state_write_parity(state_write_parity),
      .state_out(state_out),
      .event_valid(tile_event_valid),
      .event_overflow(tile_event_overflow),
      .event_first(tile_event_first),
      .event_data(tile_event_data),
      .config_valid(config_valid[b]),
      .config_write(config_write),
      .config_address(config_address),
      .config_wdata(config_wdata),
      .config_rdata(config_rdata[b]),
      .scan_en(scan_en),
      .scan_in(scan_in[TILE_SCAN_CHAINS*b +: TILE_SCAN_CHAINS]),
      .scan_out(scan_out[TILE_SCAN_CHAINS*b +: TILE_SCAN_CHAINS])
    );
  end

  // The reg_clk chain is stitched in the layout
  assign scan_out[64] = 1'b0;

endmodule
