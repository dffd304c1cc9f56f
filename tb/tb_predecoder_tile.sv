// Testbench of the tile at its own ports: band registers, read data and reset

module tb_predecoder_tile;

  import predecoder_pkg::*;

  localparam int WIDTH = ROW_WIDTH;
  localparam int OFFSET_COMMIT = 6;

  // Clock

  logic clk = 1'b0;
  real period_ns;
  real high_ns;
  real low_ns;
  longint edge_count = 0;

  initial begin
    period_ns = 0.943;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 1000.0 / 2.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Design

  logic rst_n;
  logic row_valid;
  logic [5:0] row_index;
  logic row_parity;
  logic row_history;
  logic [WIDTH-1:0] row_syndrome;
  logic [255:0] state_in;
  wire state_write;
  wire [5:0] state_write_index;
  wire state_write_parity;
  wire [255:0] state_out;
  wire event_valid;
  wire event_overflow;
  wire event_first;
  wire [127:0] event_data;
  logic config_valid;
  logic config_write;
  logic [3:0] config_address;
  logic [31:0] config_wdata;
  wire [31:0] config_rdata;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  predecoder_tile dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .event_valid(event_valid),
    .event_overflow(event_overflow),
    .event_first(event_first),
    .event_data(event_data),
    .config_valid(config_valid),
    .config_write(config_write),
    .config_address(config_address),
    .config_wdata(config_wdata),
    .config_rdata(config_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state

  int unsigned random_state;
  int failures = 0;
  longint edges;
  longint reads = 0;
  longint copies = 0;
  longint reset_edges = 0;
  int reset_left;
  int strobe_wait;
  bit reset_seen = 1'b0;

  // band registers as the tile should hold them
  bit [WIDTH-1:0] column_shadow;
  bit [WIDTH-1:0] column_active;
  bit [63:0] row_shadow;
  bit [63:0] row_active;
  bit pending;
  bit [31:0] expected_rdata;

  function automatic void fail(string message);
    failures++;
    $display("[%0t] edge %0d: %s", $time, edge_count, message);
    $display("BENCH FAIL");
    if (!$test$plusargs("keep_going"))
      $error("%s", message);
    if (failures >= 20)
      $finish;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_next() % limit);
  endfunction

  function automatic bit [31:0] column_word(bit [WIDTH-1:0] mask, int word);
    bit [127:0] wide;
    wide = '0;
    wide[WIDTH-1:0] = mask;
    return wide[32*word +: 32];
  endfunction

  function automatic bit [31:0] register_value(int offset);
    case (offset)
      0, 1, 2, 3: return column_word(column_shadow, offset);
      4, 5: return row_shadow[32*(offset-4) +: 32];
      6: return {31'd0, pending};
      8, 9, 10, 11: return column_word(column_active, offset - 8);
      12, 13: return row_active[32*(offset-12) +: 32];
      default: return 32'd0;
    endcase
  endfunction

  function automatic void reset_registers();
    column_shadow = '1;
    column_active = '1;
    row_shadow = '1;
    row_active = '1;
    pending = 1'b0;
    expected_rdata = '0;
  endfunction

  // What the edge that samples the current inputs does to the registers, from the values before it
  function automatic void step_registers();
    bit read;
    bit write;
    bit copy;
    bit commit;
    bit shadow_write;
    bit [127:0] wide;

    if (!rst_n) begin
      reset_registers();
      reset_seen = 1'b1;
      reset_edges++;
      return;
    end
    read = config_valid && !config_write;
    write = config_valid && config_write;
    copy = pending && row_valid && row_index == 0;
    commit = write && config_address == OFFSET_COMMIT && config_wdata[0];
    shadow_write = write && config_address < OFFSET_COMMIT;

    if (read) begin
      expected_rdata = register_value(config_address);
      reads++;
    end
    if (copy) begin
      column_active = column_shadow;
      row_active = row_shadow;
      copies++;
    end
    if (shadow_write) begin
      if (config_address < 4) begin
        wide = '0;
        wide[WIDTH-1:0] = column_shadow;
        wide[32*config_address +: 32] = config_wdata;
        column_shadow = wide[WIDTH-1:0];
      end else begin
        row_shadow[32*(config_address-4) +: 32] = config_wdata;
      end
    end
    if (commit)
      pending = 1'b1;
    else if (shadow_write || copy)
      pending = 1'b0;
  endfunction

  // Inputs for the next edge. Every row after an idle edge is a row 0, as after a round cut
  // with G = 1, so that row 0 edges meet strobes and commits often.
  task automatic drive_inputs();
    bit in_reset;
    in_reset = 1'b1;
    if (reset_left > 0) begin
      reset_left--;
    end else if (random_below(400) == 0) begin
      reset_left = 3 + random_below(6);
    end else begin
      in_reset = 1'b0;
    end
    rst_n <= !in_reset;

    // the band controller sends nothing to a tile in reset
    config_valid <= 1'b0;
    if (in_reset) begin
      row_valid <= 1'b0;
      row_index <= '0;
      return;
    end

    if (random_below(3) == 0) begin
      row_valid <= 1'b0;
      row_index <= '0;
    end else begin
      row_valid <= 1'b1;
      row_index <= row_valid ? row_index + 6'd1 : 6'd0;
      row_syndrome <= {4{random_next()}};
    end

    if (strobe_wait > 0) begin
      strobe_wait--;
    end else begin
      int choice;
      choice = random_below(10);
      config_valid <= 1'b1;
      config_write <= choice >= 4;
      if (choice == 9)
        config_address <= 4'(OFFSET_COMMIT);
      else
        config_address <= 4'(random_below(16));
      config_wdata <= (choice == 9) ? 32'(random_below(2)) : random_next();
      strobe_wait = 1 + random_below(6);
    end
  endtask

  // Model the rising edge just taken, compare, and drive the next one
  always @(negedge clk) begin
    if (edges > 0) begin
      step_registers();
      if (reset_seen && config_rdata !== expected_rdata)
        fail($sformatf("config_rdata is %08h, expected %08h", config_rdata, expected_rdata));
      drive_inputs();
      edges--;
    end
  end

  // Watchdog

  initial begin
    #(200000.0);
    fail("watchdog: run still going after 200000 ns");
    $finish;
  end

  // Main

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_f491 ^ seed;
    if (random_state == 0)
      random_state = 1;
    edges = 20000;
    void'($value$plusargs("edges=%d", edges));

    reset_registers();
    reset_left = 6;
    strobe_wait = 8;
    rst_n = 1'b0;
    row_valid = 1'b0;
    row_index = '0;
    row_parity = 1'b0;
    row_history = 1'b0;
    row_syndrome = '0;
    state_in = '0;
    config_valid = 1'b0;
    config_write = 1'b0;
    config_address = '0;
    config_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    $display("tile registers, seed %0d, clk period %0.3f ns", seed, period_ns);
    wait (edges == 0);
    repeat (2) @(negedge clk);
    $display("%0d reads, %0d copies, %0d edges in reset", reads, copies, reset_edges);
    $display("FIGURE cycles %0d", edge_count);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
