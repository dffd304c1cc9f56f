// Four-state check that no control output of the top is unknown after a reset

module tb_reset_x;
  timeunit 1ns;
  timeprecision 1ps;

  import predecoder_pkg::*;

  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_REG_CYCLES = 5;
  localparam int WATCH_CYCLES = 600;
  localparam int ALIGN_IDLE_CYCLES = 280;
  localparam int ACK_TIMEOUT_CYCLES = 40;
  localparam int REPORTED_ERRORS = 10;
  localparam int TIME_LIMIT_NS = 20000;

  localparam logic [11:0] ADDRESS_GAP = 12'h003;
  localparam logic [11:0] ADDRESS_BAND_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_COL_EDGE_0 = 12'h100;
  localparam logic [11:0] ADDRESS_COL_ACTIVE_0 = 12'h108;

  logic                 clk;
  logic                 rst_n;
  logic [BANDS-1:0]     syndrome_valid;
  logic [BANDS*128-1:0] syndrome_data;
  logic [BANDS-1:0]     event_valid;
  logic [BANDS-1:0]     event_overflow;
  logic [BANDS-1:0]     event_first;
  logic [BANDS*128-1:0] event_data;
  logic                 reg_clk;
  logic                 reg_rst_n;
  logic                 reg_req;
  logic                 reg_write;
  logic [11:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 scan_en;
  logic [64:0]          scan_in;
  logic [64:0]          scan_out;

  predecoder dut (.*);

  // Clocks, 0.943 ns and 10 ns
  initial begin
    clk = 1'b0;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever #5 reg_clk = ~reg_clk;
  end

  // Output checks
  bit watching;
  int errors;
  int rows_sent;
  int events_seen;
  int accesses_done;

  function automatic void report(string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $error("%t: %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(event_valid))
        report($sformatf("unknown event_valid %b", event_valid));
      if ($isunknown(event_overflow))
        report($sformatf("unknown event_overflow %b", event_overflow));
      if ($isunknown(event_first))
        report($sformatf("unknown event_first %b", event_first));
      for (int band = 0; band < BANDS; band++) begin
        if ($isunknown(event_data[128*band +: 128]))
          report($sformatf("unknown bits in event_data of band %0d", band));
        else if (event_valid[band] === 1'b0 && event_data[128*band +: 128] !== '0)
          report($sformatf("event_data of band %0d is not 0 without event_valid", band));
        if (event_valid[band] === 1'b0 && (event_overflow[band] === 1'b1 || event_first[band] === 1'b1))
          report($sformatf("event_overflow or event_first of band %0d is 1 without event_valid", band));
        if (event_valid[band] === 1'b1)
          events_seen++;
      end
    end
  end

  always @(negedge reg_clk) begin
    if (watching) begin
      if ($isunknown(reg_ack))
        report($sformatf("unknown reg_ack %b", reg_ack));
      if ($isunknown(reg_rdata))
        report($sformatf("unknown reg_rdata %h", reg_rdata));
      else if (reg_ack === 1'b0 && reg_rdata !== '0)
        report("reg_rdata is not 0 without reg_ack");
    end
  end

  initial begin
    #TIME_LIMIT_NS;
    $error("tb_reset_x: not finished after %0d ns", TIME_LIMIT_NS);
    $finish;
  end

  // Stimulus
  task automatic send_rows(int count);
    for (int row = 0; row < count; row++) begin
      @(negedge clk);
      syndrome_valid = '1;
      // About four defects a row, so that most rows make events and some overflow
      for (int word = 0; word < BANDS * 4; word++)
        syndrome_data[32*word +: 32] = $urandom & $urandom & $urandom & $urandom & $urandom;
      rows_sent++;
    end
    @(negedge clk);
    syndrome_valid = '0;
    syndrome_data = '0;
  endtask

  task automatic idle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] data);
    int waited;
    @(negedge reg_clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_req = 1'b0;
    if (reg_ack !== 1'b1) begin
      report($sformatf("no reg_ack for the access to %h", address));
      return;
    end
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0)
      report($sformatf("reg_ack stays high after the access to %h", address));
    accesses_done++;
  endtask

  task automatic register_traffic();
    access(1'b0, ADDRESS_GAP, '0);
    access(1'b0, ADDRESS_BAND_STATUS, '0);
    access(1'b1, ADDRESS_COL_EDGE_0, 32'h5555_aaaa);
    access(1'b0, ADDRESS_COL_EDGE_0, '0);
    access(1'b0, ADDRESS_COL_ACTIVE_0, '0);
  endtask

  // Traffic after a reset: the bands align on the idle gap, then take a round
  task automatic watch_window();
    fork
      begin
        idle(ALIGN_IDLE_CYCLES);
        send_rows(ROWS_PER_ROUND);
        idle(WATCH_CYCLES - ALIGN_IDLE_CYCLES - ROWS_PER_ROUND);
      end
      register_traffic();
    join
  endtask

  initial begin
    bit skip_reset;
    $timeformat(-9, 3, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");
    watching = 1'b0;
    errors = 0;
    rows_sent = 0;
    events_seen = 0;
    accesses_done = 0;

    rst_n = skip_reset;
    reg_rst_n = 1'b0;
    syndrome_valid = '0;
    syndrome_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Both resets from power-up
    repeat (RESET_REG_CYCLES) @(negedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    watching = 1'b1;
    watch_window();

    // Core reset alone, in mid-round, with a read that starts during it
    fork
      send_rows(20);
      begin
        idle(10);
        if (!skip_reset)
          rst_n = 1'b0;
        idle(RESET_CLK_CYCLES);
        rst_n = 1'b1;
      end
      begin
        idle(12);
        access(1'b0, ADDRESS_BAND_STATUS, '0);
      end
    join
    watch_window();

    // Register reset alone, during a write and under traffic
    fork
      send_rows(ROWS_PER_ROUND);
      access(1'b1, ADDRESS_COL_EDGE_0, 32'h0f0f_0f0f);
      begin
        @(negedge reg_clk);
        @(negedge reg_clk);
        reg_rst_n = 1'b0;
        repeat (RESET_REG_CYCLES) @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
    join
    watch_window();

    $display("tb_reset_x: %0d rows sent, %0d event words and %0d register accesses seen, %0d errors",
             rows_sent, events_seen, accesses_done, errors);
    if (errors > 0)
      $error("tb_reset_x: outputs unknown or not 0 after reset");
    $finish;
  end

endmodule
