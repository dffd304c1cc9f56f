// Self-checking testbench of the predecoder top, scored against the band model

module tb_predecoder;

  import predecoder_model_pkg::*;

  localparam int WIDTH = predecoder_pkg::ROW_WIDTH;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // register map
  localparam bit [11:0] ADDRESS_BIST = 12'h000;
  localparam bit [11:0] ADDRESS_BIST_PASS = 12'h001;
  localparam bit [11:0] ADDRESS_BIST_FAIL = 12'h002;
  localparam bit [11:0] ADDRESS_GAP = 12'h003;
  localparam bit [11:0] ADDRESS_BAND_STATUS = 12'h004;
  localparam int OFFSET_COL_EDGE = 0;
  localparam int OFFSET_ROW_EDGE = 4;
  localparam int OFFSET_COMMIT = 6;
  localparam int OFFSET_COL_ACTIVE = 8;
  localparam int OFFSET_ROW_ACTIVE = 12;

  // stream items
  localparam int ITEM_ROW = 0;
  localparam int ITEM_IDLE = 1;
  localparam int ITEM_GENERATED = 2;

  // generated row styles
  localparam int STYLE_PEAK = 0;
  localparam int STYLE_RANDOM = 1;
  localparam int STYLE_TARGET = 2;
  localparam int STYLE_ECHO_ABOVE = 3;
  localparam int STYLE_ECHO_ROUND = 4;
  localparam int STYLE_HEAVY = 5;
  localparam int STYLE_PAIRS = 6;
  localparam int STYLE_STRADDLE = 7;
  localparam int STYLE_PACKED = 8;
  localparam int STYLE_RUNS = 9;

  localparam int GROUP_SIZE = 16;
  localparam int PACKED_PATTERNS = 7;

  typedef struct {
    int kind;
    int count;
    vector_t data;
    int style;
    int target;
  } item_t;

  // Clocks

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real period_ns;
  real high_ns;
  real low_ns;
  longint edge_count;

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

  initial
    forever #5 reg_clk = ~reg_clk;

  initial edge_count = 0;
  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Design

  logic rst_n;
  logic reg_rst_n;
  logic [7:0] syndrome_valid;
  logic [1023:0] syndrome_data;
  wire [7:0] event_valid;
  wire [7:0] event_overflow;
  wire [7:0] event_first;
  wire [1023:0] event_data;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [64:0] scan_in;
  wire [64:0] scan_out;

  predecoder dut (
    .clk(clk),
    .rst_n(rst_n),
    .syndrome_valid(syndrome_valid),
    .syndrome_data(syndrome_data),
    .event_valid(event_valid),
    .event_overflow(event_overflow),
    .event_first(event_first),
    .event_data(event_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state

  string test_name;
  bit ready = 1'b0;
  int unsigned random_state;
  int failures;
  bit checking;
  bit reg_checking;
  event cycle_done;

  band_scoreboard scoreboard [BANDS];
  item_t streams [BANDS][$];
  longint valid_cycles [BANDS];
  vector_t last_driven_defects [BANDS];
  vector_t round_driven_defects [BANDS][ROWS];
  vector_t straddle_columns [BANDS];
  int packed_rows [BANDS];

  int core_reset_hold;
  longint core_live_from;

  bit bist_running;
  bit bist_window;
  bit bist_done;
  bit [15:0] bist_pass;
  bit [15:0] bist_fail;
  bit [15:0] fault_mask;

  bit [31:0] read_mask;
  int last_access_cycles;

  // Values for the design's inputs, set by the bench procedures and applied by the processes below
  logic [7:0] stream_valid;
  logic [1023:0] stream_data;
  logic core_reset_level;
  logic host_rst_n;
  logic host_req;
  logic host_write;
  logic [11:0] host_addr;
  logic [31:0] host_wdata;

  // Bench procedures live in a class so that each is compiled once, not at every call
  class bench_runner;

    // Failure reporting

    function automatic void fail(string message);
      failures++;
      $display("[%0t] edge %0d: %s", $time, edge_count, message);
      $display("BENCH FAIL");
      if (!$test$plusargs("keep_going"))
        $error("%s", message);
      if (failures >= 20)
        $finish;
    endfunction

    // Random numbers of our own, so that every simulator draws the same stimulus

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

    function automatic vector_t background(int parity);
      return parity[0] ? width_mask(WIDTH) : '0;
    endfunction

    // Stimulus generators working from the band model's view of the next row

    function automatic bit columns_free(vector_t used, int first, int last);
      for (int c = first; c <= last; c++)
        if (c >= 0 && c < WIDTH && used[c])
          return 0;
      return 1;
    endfunction

    function automatic void reserve(ref vector_t used, input int first, input int last);
      for (int c = first; c <= last; c++)
        if (c >= 0 && c < WIDTH)
          used[c] = 1'b1;
    endfunction

    function automatic void shuffle_columns(vector_t set, ref int columns[$]);
      columns.delete();
      for (int c = 0; c < WIDTH; c++)
        if (set[c])
          columns.push_back(c);
      for (int i = columns.size() - 1; i > 0; i--) begin
        int k;
        int swap;
        k = random_below(i + 1);
        swap = columns[i];
        columns[i] = columns[k];
        columns[k] = swap;
      end
    endfunction

    // Defects that give the next row about target events, with some time-like and vertical pairs
    function automatic vector_t targeted_defects(band_model model, int target, int want_time, int want_vertical,
                                                 vector_t echo);
      vector_t unclaimed;
      vector_t claimable;
      vector_t col_edge;
      vector_t used;
      vector_t defects;
      int columns [$];
      int events;

      unclaimed = model.next_unclaimed() & width_mask(WIDTH);
      claimable = model.next_claimable() & ~unclaimed & width_mask(WIDTH);
      col_edge = model.next_col_edge();
      used = '0;
      defects = '0;
      events = 0;

      shuffle_columns(unclaimed, columns);
      foreach (columns[k]) begin
        int c;
        c = columns[k];
        if (events >= target || want_time <= 0)
          break;
        if (columns_free(used, c - 1, c + 1)) begin
          defects[c] = 1'b1;
          reserve(used, c - 1, c + 1);
          events++;
          want_time--;
        end
      end

      shuffle_columns(claimable, columns);
      foreach (columns[k]) begin
        int c;
        c = columns[k];
        if (events >= target || want_vertical <= 0)
          break;
        if (columns_free(used, c - 1, c + 1)) begin
          defects[c] = 1'b1;
          reserve(used, c - 1, c + 1);
          events++;
          want_vertical--;
        end
      end

      shuffle_columns(echo & ~unclaimed & width_mask(WIDTH), columns);
      foreach (columns[k]) begin
        int c;
        c = columns[k];
        if (events >= target)
          break;
        if (columns_free(used, c - 1, c + 1)) begin
          defects[c] = 1'b1;
          reserve(used, c - 1, c + 1);
          events++;
        end
      end

      for (int attempt = 0; attempt < 400 && events < target; attempt++) begin
        int c;
        c = random_below(WIDTH);
        if (random_below(2) == 0 && c + 1 < WIDTH && !col_edge[c] && !unclaimed[c] && !unclaimed[c+1] &&
            columns_free(used, c - 1, c + 2)) begin
          defects[c] = 1'b1;
          defects[c+1] = 1'b1;
          reserve(used, c - 1, c + 2);
          events++;
        end else if (!unclaimed[c] && columns_free(used, c - 1, c + 1)) begin
          defects[c] = 1'b1;
          reserve(used, c - 1, c + 1);
          events++;
        end
      end
      return defects;
    endfunction

    // Adjacent pairs at the given columns and a few lone defects, at most eight events under any masks
    function automatic vector_t pair_defects(band_model model, vector_t places, int pairs, int singles);
      vector_t unclaimed;
      vector_t used;
      vector_t defects;
      int columns [$];

      unclaimed = model.next_unclaimed() & width_mask(WIDTH);
      used = unclaimed;
      defects = '0;
      shuffle_columns(places, columns);
      foreach (columns[k]) begin
        int c;
        c = columns[k];
        if (pairs <= 0)
          break;
        if (c + 1 < WIDTH && columns_free(used, c - 1, c + 2)) begin
          defects[c] = 1'b1;
          defects[c+1] = 1'b1;
          reserve(used, c - 1, c + 2);
          pairs--;
        end
      end
      for (int attempt = 0; attempt < 200 && singles > 0; attempt++) begin
        int c;
        c = random_below(WIDTH);
        if (columns_free(used, c - 1, c + 1)) begin
          defects[c] = 1'b1;
          reserve(used, c - 1, c + 1);
          singles--;
        end
      end
      return defects;
    endfunction

    // Eight defects inside one group of sixteen checks, moving to the next group every row, so that
    // the in-group prefix counts of every check reach their top values
    function automatic vector_t packed_defects(int b);
      vector_t defects;
      int first;
      int pattern;
      int count;

      first = GROUP_SIZE * (packed_rows[b] % ((WIDTH + GROUP_SIZE - 1) / GROUP_SIZE));
      pattern = (packed_rows[b] / 8) % PACKED_PATTERNS;
      packed_rows[b]++;
      defects = '0;
      case (pattern)
        0: for (int k = 0; k < 8; k++) defects[first + 2 * k] = 1'b1;
        1: for (int k = 0; k < 8; k++) defects[first + 2 * k + 1] = 1'b1;
        2: for (int k = 0; k < 8; k++) defects[first + k] = 1'b1;
        3: for (int k = 0; k < 8; k++) defects[first + 8 + k] = 1'b1;
        4: for (int k = 0; k < 8; k++) defects[first + 4 + k] = 1'b1;
        5: defects = last_driven_defects[b];
        default: begin
          count = 0;
          while (count < 8) begin
            int c;
            c = first + random_below(GROUP_SIZE);
            if (!defects[c]) begin
              defects[c] = 1'b1;
              count++;
            end
          end
        end
      endcase
      return defects;
    endfunction

    // One or two runs of adjacent defects at random places, eight events at most without time-like
    // pairs or patch edges, so that runs cross every block boundary of the run scan
    function automatic vector_t run_defects();
      vector_t defects;
      int events;
      defects = '0;
      events = 0;
      for (int k = 0; k < 2 && events < MAX_EVENTS; k++) begin
        int first;
        int length;
        first = random_below(WIDTH);
        length = 1 + random_below(2 * (MAX_EVENTS - events));
        for (int c = first; c < first + length && c < WIDTH; c++)
          defects[c] = 1'b1;
        events += (length + 1) / 2;
      end
      return defects;
    endfunction

    function automatic vector_t random_defects(band_model model);
      vector_t defects;
      int choice;
      defects = '0;
      choice = random_below(10);
      if (choice < 4) begin
        defects = targeted_defects(model, random_below(10), random_below(3), random_below(3), '0);
      end else if (choice < 7) begin
        int count;
        count = random_below(8);
        for (int k = 0; k < count; k++)
          defects[random_below(WIDTH)] = 1'b1;
      end else if (choice < 9) begin
        int runs;
        runs = 1 + random_below(3);
        for (int k = 0; k < runs; k++) begin
          int first;
          int length;
          first = random_below(WIDTH);
          length = 1 + random_below(5);
          for (int c = first; c < first + length && c < WIDTH; c++)
            defects[c] = 1'b1;
        end
      end else begin
        int count;
        count = 20 + random_below(40);
        for (int k = 0; k < count; k++)
          defects[random_below(WIDTH)] = 1'b1;
      end
      return defects;
    endfunction

    // Syndrome of the next generated row of band b
    function automatic vector_t generate_row(int b, item_t item);
      band_model model;
      vector_t defects;
      vector_t previous;
      int row;

      model = scoreboard[b].first_candidate();
      row = model.expect_row;
      previous = model.next_previous();
      case (item.style)
        STYLE_PEAK: begin
          if (!model.history)
            return background(row);
          defects = targeted_defects(model, MAX_EVENTS, 2, 2, '0);
        end
        STYLE_RANDOM: defects = random_defects(model);
        STYLE_TARGET: defects = targeted_defects(model, item.target, random_below(3), random_below(3), '0);
        STYLE_ECHO_ABOVE: defects = targeted_defects(model, item.target, 0, 0, last_driven_defects[b]);
        STYLE_ECHO_ROUND: defects = targeted_defects(model, item.target, 0, 0, round_driven_defects[b][row]);
        STYLE_HEAVY: begin
          int count;
          count = 24 + random_below(64);
          defects = '0;
          for (int k = 0; k < count; k++)
            defects[random_below(WIDTH)] = 1'b1;
        end
        STYLE_PAIRS: defects = pair_defects(model, width_mask(WIDTH), 3, 2);
        STYLE_STRADDLE: defects = pair_defects(model, straddle_columns[b], 3, 2);
        STYLE_PACKED: defects = packed_defects(b);
        STYLE_RUNS: defects = run_defects();
        default: defects = '0;
      endcase
      defects &= width_mask(WIDTH);
      last_driven_defects[b] = defects;
      round_driven_defects[b][row] = defects;
      return previous ^ defects;
    endfunction

    // Stream plans

    function automatic void push_row(int b, vector_t data);
      item_t item;
      item.kind = ITEM_ROW;
      item.count = 1;
      item.data = data & width_mask(WIDTH);
      item.style = 0;
      item.target = 0;
      streams[b].push_back(item);
    endfunction

    function automatic void push_idle(int b, int count);
      item_t item;
      if (count <= 0)
        return;
      item.kind = ITEM_IDLE;
      item.count = count;
      item.data = '0;
      item.style = 0;
      item.target = 0;
      streams[b].push_back(item);
    endfunction

    function automatic void push_generated(int b, int style, int target = 0);
      item_t item;
      item.kind = ITEM_GENERATED;
      item.count = 1;
      item.data = '0;
      item.style = style;
      item.target = target;
      streams[b].push_back(item);
    endfunction

    function automatic void push_round(int b, int style, int target = 0);
      for (int j = 0; j < ROWS; j++)
        push_generated(b, style, target);
    endfunction

    function automatic bit streams_empty();
      for (int b = 0; b < BANDS; b++)
        if (streams[b].size() != 0)
          return 0;
      return 1;
    endfunction

    // Per-edge steps

    function automatic void drive_streams(output logic [7:0] valid_out, output logic [1023:0] data_out);
      for (int b = 0; b < BANDS; b++) begin
        bit valid;
        vector_t data;
        valid = 1'b0;
        data = '0;
        while (streams[b].size() > 0) begin
          item_t item;
          item = streams[b].pop_front();
          if (item.kind == ITEM_IDLE) begin
            if (item.count <= 0)
              continue;
            item.count--;
            if (item.count > 0)
              streams[b].push_front(item);
            break;
          end
          valid = 1'b1;
          data = (item.kind == ITEM_ROW) ? item.data : generate_row(b, item);
          break;
        end
        stream_valid[b] = valid;
        stream_data[128*b +: 128] = data;
        if (valid)
          valid_cycles[b]++;
      end
      valid_out = stream_valid;
      data_out = stream_data;
    endfunction

    function automatic void check_outputs(longint seen);
      for (int b = 0; b < BANDS; b++)
        if (!scoreboard[b].check(seen, event_valid[b], event_overflow[b], event_first[b], event_data[128*b +: 128]))
          fail(scoreboard[b].report);
    endfunction

    // Macro writes captured on this edge, judged against the band models
    function automatic void check_writes(longint capture_edge);
      seen_write_t seen [BANDS][$];
      while (tb_fault_pkg::write_log.size() > 0) begin
        tb_fault_pkg::macro_write_t entry;
        seen_write_t write;
        entry = tb_fault_pkg::write_log.pop_front();
        if (!checking)
          continue;
        if (entry.macro < 0 || entry.macro >= 2 * BANDS) begin
          fail($sformatf("write to word %0d of a macro that names no band", entry.address));
          continue;
        end
        write.macro_b = entry.macro[0];
        write.address = entry.address;
        write.data = entry.data;
        seen[entry.macro / 2].push_back(write);
      end
      if (!checking)
        return;
      for (int b = 0; b < BANDS; b++)
        if (!scoreboard[b].check_writes(capture_edge, !bist_window, seen[b]))
          fail(scoreboard[b].report);
    endfunction

    function automatic void step_models(longint sample_edge);
      if (sample_edge < core_live_from)
        return;
      for (int b = 0; b < BANDS; b++)
        scoreboard[b].step(sample_edge, syndrome_valid[b], syndrome_data[128*b +: 128]);
    endfunction

    function automatic logic core_reset_control();
      if (core_reset_hold <= 0)
        return core_reset_level;
      // rst_n changes on this falling edge, so the next rising edge is the first to sample it
      if (core_reset_level) begin
        core_reset_level = 1'b0;
        core_live_from = NEVER;
        for (int b = 0; b < BANDS; b++)
          scoreboard[b].reset_core(edge_count + 1);
        bist_running = 0;
        bist_window = 0;
        bist_done = 0;
        bist_pass = '0;
        bist_fail = '0;
      end
      core_reset_hold--;
      if (core_reset_hold == 0) begin
        core_reset_level = 1'b1;
        core_live_from = edge_count + 1 + 3;
      end
      return core_reset_level;
    endfunction

    // Register accesses

    function automatic bit is_band_address(bit [11:0] address);
      return address[11:8] == 4'h1 && address[7:4] < BANDS;
    endfunction

    function automatic void before_access(bit write, bit [11:0] address, bit [31:0] data);
      int b;
      b = address[7:4];

      // BIST may drive the macros from the edge that takes this write on
      if (write && address == ADDRESS_BIST && data[0])
        bist_window = 1;

      if (write && is_band_address(address) && address[3:0] == OFFSET_COMMIT && data[0])
        foreach (scoreboard[b].candidates[i])
          scoreboard[b].candidates[i].commit_open();
    endfunction

    task automatic after_write(bit [11:0] address, bit [31:0] data);
      if (address == ADDRESS_GAP) begin
        for (int b = 0; b < BANDS; b++)
          foreach (scoreboard[b].candidates[i])
            scoreboard[b].candidates[i].gap = data[7:0];
      end else if (address == ADDRESS_BAND_STATUS) begin
        for (int b = 0; b < BANDS; b++)
          foreach (scoreboard[b].candidates[i])
            scoreboard[b].candidates[i].clear_sticky(data[4*b +: 4]);
      end else if (address == ADDRESS_BIST) begin
        if (data[0] && !bist_running) begin
          bist_running = 1;
          bist_pass = '0;
          bist_fail = '0;
          for (int b = 0; b < BANDS; b++)
            foreach (scoreboard[b].candidates[i])
              scoreboard[b].candidates[i].bist_start();
        end
      end else if (is_band_address(address)) begin
        int b;
        int offset;
        b = address[7:4];
        offset = address[3:0];
        foreach (scoreboard[b].candidates[i]) begin
          if (offset == OFFSET_COMMIT && data[0])
            scoreboard[b].candidates[i].commit_done();
          else if (offset < OFFSET_COMMIT) begin
            if (scoreboard[b].candidates[i].commit_unsure)
              fail("bench: shadow write while a commit may be in flight");
            scoreboard[b].candidates[i].write_register(offset, data);
          end
        end
      end
    endtask

    function automatic bit [31:0] band_status_word();
      bit [31:0] word;
      word = '0;
      for (int b = 0; b < BANDS; b++)
        word[4*b +: 4] = scoreboard[b].first_candidate().status();
      return word;
    endfunction

    task automatic after_read(bit [11:0] address, bit [31:0] data);
      bit [31:0] wanted;
      if (address == ADDRESS_BIST) begin
        if (bist_running) begin
          if (data[1]) begin
            if (data[0])
              fail("BIST reads busy and done together");
            bist_running = 0;
            bist_window = 0;
            bist_done = 1;
            bist_pass = ~fault_mask;
            bist_fail = fault_mask;
            for (int b = 0; b < BANDS; b++)
              foreach (scoreboard[b].candidates[i])
                scoreboard[b].candidates[i].bist_end();
          end else if (!data[0]) begin
            fail("BIST reads neither busy nor done while it runs");
          end
          if (data[31:2] != 0)
            fail($sformatf("BIST reads %08h", data));
          return;
        end
        wanted = {30'd0, bist_done, 1'b0};
      end else if (address == ADDRESS_BIST_PASS) begin
        wanted = {16'd0, bist_pass};
      end else if (address == ADDRESS_BIST_FAIL) begin
        wanted = {16'd0, bist_fail};
      end else if (address == ADDRESS_GAP) begin
        wanted = {24'd0, 8'(scoreboard[0].first_candidate().gap)};
      end else if (address == ADDRESS_BAND_STATUS) begin
        wanted = band_status_word();
      end else if (is_band_address(address)) begin
        int b;
        b = address[7:4];
        if (!scoreboard[b].check_read(address[3:0], data, wanted) || ((data ^ wanted) & read_mask) != 0) begin
          fail($sformatf("read of %03h: expected %08h, got %08h", address, wanted, data));
        end
        return;
      end else begin
        wanted = '0;
      end
      if (((data ^ wanted) & read_mask) != 0)
        fail($sformatf("read of %03h: expected %08h, got %08h (mask %08h)", address, wanted, data, read_mask));
    endtask

    task automatic reg_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                                output bit [31:0] rdata, input bit check = 1, input bit wait_edge = 1);
      int cycles;
      if (check)
        before_access(write, address, data);
      if (wait_edge)
        @(negedge reg_clk);
      host_write = write;
      host_addr = address;
      host_wdata = data;
      host_req = 1'b1;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > 300)
          fail($sformatf("no acknowledge for the access to %03h", address));
      end while (reg_ack !== 1'b1);
      rdata = reg_rdata;
      last_access_cycles = cycles;
      if (write && rdata !== 32'd0)
        fail($sformatf("reg_rdata is %08h on a write acknowledge", rdata));
      if (check) begin
        if (write)
          after_write(address, data);
        else
          after_read(address, rdata);
      end
      host_req = 1'b0;
      host_write = 1'b0;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > 300)
          fail($sformatf("acknowledge of %03h never falls", address));
      end while (reg_ack !== 1'b0);
    endtask

    // A read whose request is held while reg_ack is 1 and one of the resets acts
    task automatic read_through_reset(bit [11:0] address, bit port);
      bit [31:0] data;
      int cycles;
      @(negedge reg_clk);
      host_write = 1'b0;
      host_addr = address;
      host_wdata = '0;
      host_req = 1'b1;
      for (int pass = 0; pass < (port ? 2 : 1); pass++) begin
        cycles = 0;
        do begin
          @(negedge reg_clk);
          cycles++;
          if (cycles > 300)
            fail($sformatf("no acknowledge for the held read of %03h", address));
        end while (reg_ack !== 1'b1);
        data = reg_rdata;
        after_read(address, data);
        if (pass == 0) begin
          if (port)
            port_reset(4);
          else
            core_reset(6);
          repeat (2) @(negedge reg_clk);
        end
      end
      host_req = 1'b0;
      cycles = 0;
      do begin
        @(negedge reg_clk);
        cycles++;
        if (cycles > 300)
          fail($sformatf("acknowledge of %03h never falls", address));
      end while (reg_ack !== 1'b0);
    endtask

    task automatic reg_write_word(bit [11:0] address, bit [31:0] data);
      bit [31:0] unused;
      reg_transfer(1'b1, address, data, unused);
    endtask

    task automatic reg_read_check(bit [11:0] address, bit [31:0] mask = '1);
      bit [31:0] data;
      read_mask = mask;
      reg_transfer(1'b0, address, '0, data);
      read_mask = '1;
    endtask

    function automatic bit [11:0] band_address(int b, int offset);
      return 12'h100 + 12'(16 * b + offset);
    endfunction

    // Higher-level steps

    task automatic wait_edges(int count);
      repeat (count) @(cycle_done);
    endtask

    task automatic core_reset(int edges);
      core_reset_hold = edges + 1;
      do
        @(cycle_done);
      while (core_reset_hold != 0);
    endtask

    // Called on a falling edge of reg_clk
    task automatic port_reset(int cycles);
      host_rst_n = 1'b0;
      repeat (cycles) @(negedge reg_clk);
      host_rst_n = 1'b1;
    endtask

    task automatic start();
      core_reset_level = 1'b0;
      host_rst_n = 1'b0;
      host_req = 1'b0;
      host_write = 1'b0;
      host_addr = '0;
      host_wdata = '0;
      stream_valid = '0;
      stream_data = '0;
      repeat (6) @(negedge reg_clk);
      host_rst_n = 1'b1;
      core_reset(1);
      checking = 1;
      reg_checking = 1;
      repeat (3) @(negedge reg_clk);
    endtask

    task automatic set_gap(int gap);
      reg_write_word(ADDRESS_GAP, gap);
      wait_edges(gap + 4);
    endtask

    task automatic set_masks(int b, vector_t col_edge, bit [63:0] row_edge, bit commit = 1);
      for (int n = 0; n < 4; n++)
        reg_write_word(band_address(b, OFFSET_COL_EDGE + n), col_edge[32*n +: 32]);
      for (int n = 0; n < 2; n++)
        reg_write_word(band_address(b, OFFSET_ROW_EDGE + n), row_edge[32*n +: 32]);
      if (commit)
        reg_write_word(band_address(b, OFFSET_COMMIT), 1);
    endtask

    function automatic vector_t column_patches(int size, int offset = 0);
      vector_t mask;
      mask = '0;
      for (int c = 0; c < WIDTH; c++)
        if ((c + 1 + offset) % size == 0)
          mask[c] = 1'b1;
      return mask;
    endfunction

    function automatic bit [63:0] row_patches(int size);
      bit [63:0] mask;
      mask = '0;
      for (int j = 0; j < ROWS; j++)
        if ((j + 1) % size == 0)
          mask[j] = 1'b1;
      return mask;
    endfunction

    task automatic read_band_masks(int b);
      for (int n = 0; n < 4; n++)
        reg_read_check(band_address(b, OFFSET_COL_ACTIVE + n));
      for (int n = 0; n < 2; n++)
        reg_read_check(band_address(b, OFFSET_ROW_ACTIVE + n));
      reg_read_check(band_address(b, OFFSET_COMMIT));
    endtask

    task automatic drain();
      int waited;
      while (!streams_empty())
        @(cycle_done);
      waited = 0;
      while (waited < LATENCY + 4) begin
        bit done;
        done = 1;
        for (int b = 0; b < BANDS; b++)
          if (!scoreboard[b].drained())
            done = 0;
        @(cycle_done);
        waited = done ? waited + 1 : 0;
      end
    endtask

    task automatic run_bist();
      bit [31:0] data;
      reg_write_word(ADDRESS_BIST, 1);
      for (int poll = 0; poll < 40 && bist_running; poll++)
        reg_transfer(1'b0, ADDRESS_BIST, '0, data);
      if (bist_running)
        fail("BIST never reports done");
    endtask

    function automatic void report_figures(bit throughput);
      int latency;
      real rows_per_cycle;
      latency = 0;
      rows_per_cycle = 1.0e9;
      for (int b = 0; b < BANDS; b++) begin
        if (scoreboard[b].max_latency > latency)
          latency = scoreboard[b].max_latency;
        if (valid_cycles[b] > 0 && real'(scoreboard[b].words_checked) / real'(valid_cycles[b]) < rows_per_cycle)
          rows_per_cycle = real'(scoreboard[b].words_checked) / real'(valid_cycles[b]);
      end
      if (throughput) begin
        $display("FIGURE rows_per_cycle %0.3f", rows_per_cycle);
        $display("FIGURE latency_cycles %0d", latency);
      end
      for (int b = 0; b < BANDS; b++)
        $display("band %0d: %0d words, %0d overflowed, %0d with eight events; time-like %0d, row %0d, vertical %0d, free %0d; %0d commit forks; %0d macro writes",
                 b, scoreboard[b].words_checked, scoreboard[b].overflow_words, scoreboard[b].full_words,
                 scoreboard[b].kind_count[0], scoreboard[b].kind_count[1], scoreboard[b].kind_count[2],
                 scoreboard[b].kind_count[3], scoreboard[b].forks, scoreboard[b].writes_checked);
      $display("FIGURE cycles %0d", edge_count);
    endfunction

    // Runs

    // Power virus: every row the complement of the one before, every check toggling every round
    task automatic test_workload();
      int rounds;
      rounds = 6;
      void'($value$plusargs("rounds=%d", rounds));
      start();
      set_gap(2);
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < rounds; r++)
          for (int j = 0; j < ROWS; j++)
            push_row(b, background(r ^ j));
      wait_edges(ROWS + 1);
      $display("FIGURE window_start_ns %0d", longint'($realtime));
      drain();
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      for (int b = 0; b < BANDS; b++)
        if (scoreboard[b].words_checked != rounds * ROWS)
          fail($sformatf("band %0d: %0d words for %0d rows", b, scoreboard[b].words_checked, rounds * ROWS));
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(1);
    endtask

    // Exactly eight events a row, with time-like and vertical pairs, over the alternating background
    task automatic test_peak();
      int rounds;
      rounds = 4;
      void'($value$plusargs("rounds=%d", rounds));
      start();
      set_gap(2);
      for (int b = 0; b < BANDS; b++)
        set_masks(b, column_patches(13 + 2 * b, b), row_patches(5 + b));
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r <= rounds; r++)
          push_round(b, STYLE_PEAK);
      wait_edges(ROWS + 1);
      $display("FIGURE window_start_ns %0d", longint'($realtime));
      drain();
      $display("FIGURE window_end_ns %0d", longint'($realtime));
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(1);
    endtask

    // Random rows, patches and idle gaps shorter than G inside rounds
    task automatic test_random();
      int gap;
      int rounds;
      rounds = 6;
      void'($value$plusargs("rounds=%d", rounds));
      start();
      gap = 6 + random_below(15);
      set_gap(gap);
      for (int b = 0; b < BANDS; b += 2)
        set_masks(b, column_patches(5 + random_below(30), random_below(9)), row_patches(3 + random_below(30)));

      // odd bands: one patch across the whole row
      for (int b = 1; b < BANDS; b += 2)
        set_masks(b, '0, row_patches(3 + random_below(30)));

      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < rounds; r++) begin
          for (int j = 0; j < ROWS; j++) begin
            if (random_below(100) < 12)
              push_idle(b, 1 + random_below(gap - 1));
            push_generated(b, (random_below(2) == 0) ? STYLE_RUNS : STYLE_RANDOM);
          end
          case (random_below(4))
            0: push_idle(b, gap + random_below(2 * gap));
            1: push_idle(b, 1 + random_below(gap - 1));
            default: ;
          endcase
        end
      drain();
      for (int b = 0; b < BANDS; b += 3)
        read_band_masks(b);
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // Overflowing rows beside eight-event rows, and what an overflow leaves for its neighbours
    task automatic test_overflow();
      int rounds;
      rounds = 5;
      void'($value$plusargs("rounds=%d", rounds));
      start();
      set_gap(2);

      // eight events in one group, every check its own patch
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < 3; r++)
          push_round(b, STYLE_PACKED);
      drain();

      for (int b = 0; b < BANDS; b += 2)
        set_masks(b, column_patches(9 + b), row_patches(7 + b));
      for (int b = 0; b < BANDS; b++)
        push_round(b, STYLE_PACKED);
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < rounds; r++)
          for (int j = 0; j < ROWS; j++)
            case (j % 4)
              0: push_generated(b, (r % 2 == 0) ? STYLE_TARGET : STYLE_ECHO_ROUND, (r % 2 == 0) ? 9 : 6);
              1: push_generated(b, STYLE_ECHO_ABOVE, 8);
              2: push_generated(b, STYLE_TARGET, (j % 8 == 2) ? 8 : 9);
              default: push_generated(b, (r % 2 == 1) ? STYLE_HEAVY : STYLE_ECHO_ABOVE, 5);
            endcase
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // Core reset in mid-burst, and under traffic that never pauses
    task automatic test_reset_traffic();
      start();
      set_gap(6);
      for (int b = 0; b < BANDS; b++) begin
        for (int r = 0; r < 3; r++)
          push_round(b, STYLE_RANDOM);
        push_idle(b, 300);
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_RANDOM);
      end
      wait_edges(2 * ROWS + 23);
      core_reset(8);
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);

      for (int b = 0; b < BANDS; b++) begin
        for (int r = 0; r < 4; r++)
          push_round(b, STYLE_RANDOM);
        push_idle(b, 300);
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_RANDOM);
      end
      wait_edges(70);
      core_reset(5);
      wait_edges(10);
      reg_read_check(ADDRESS_BAND_STATUS);
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      reg_read_check(ADDRESS_GAP);
      report_figures(0);
    endtask

    // BIST in a pause inside a round: no history from the cut round
    task automatic test_bist_gap();
      start();
      wait_edges(260);
      for (int b = 0; b < BANDS; b++) begin
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_RANDOM);
        for (int j = 0; j < 20; j++)
          push_generated(b, STYLE_RANDOM);
      end
      drain();
      run_bist();
      for (int b = 0; b < BANDS; b++) begin
        for (int j = 20; j < ROWS; j++)
          push_generated(b, STYLE_RANDOM);
        push_idle(b, 300);
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_PEAK);
      end
      wait_edges(50);
      reg_read_check(ADDRESS_BAND_STATUS);
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);
      report_figures(0);
    endtask

    // Core reset alone with patches set: masks back to all ones and G back to 255
    task automatic test_reset_masks();
      int bands [3] = '{0, 3, 7};
      start();
      set_gap(5);
      foreach (bands[i])
        set_masks(bands[i], column_patches(25), row_patches(16));
      for (int b = 0; b < BANDS; b++)
        push_round(b, STYLE_PAIRS);
      drain();
      read_band_masks(3);
      core_reset(6);
      for (int b = 0; b < BANDS; b++) begin
        push_idle(b, 2);
        push_generated(b, STYLE_PAIRS);
        push_idle(b, 254);
        push_generated(b, STYLE_PAIRS);
        push_idle(b, 255);
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_PAIRS);
      end
      drain();
      foreach (bands[i]) begin
        read_band_masks(bands[i]);
        for (int n = 0; n < 6; n++)
          reg_read_check(band_address(bands[i], n));
      end
      reg_read_check(ADDRESS_GAP);
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // Commits while idle, under back-to-back rounds, and with a row 0 on every other edge
    task automatic test_commit();
      vector_t first_set;
      vector_t second_set;
      int busy_bands [3] = '{1, 4, 6};
      start();
      set_gap(12);

      // cancel, pending bit and repeated commit, streams idle
      first_set = column_patches(25);
      set_masks(2, first_set, row_patches(32));
      reg_read_check(band_address(2, OFFSET_COMMIT));

      // writes that cancel nothing: COMMIT with bit 0 clear, read-only and unmapped offsets
      reg_write_word(band_address(2, OFFSET_COMMIT), 32'hffff_fffe);
      reg_write_word(band_address(2, OFFSET_COL_ACTIVE), 32'h0f0f_0f0f);
      reg_write_word(band_address(2, OFFSET_ROW_ACTIVE + 1), 32'h0f0f_0f0f);
      reg_write_word(band_address(2, 7), 32'h0f0f_0f0f);
      reg_read_check(band_address(2, OFFSET_COMMIT));
      reg_read_check(band_address(2, OFFSET_COL_ACTIVE));
      reg_read_check(band_address(2, OFFSET_ROW_ACTIVE + 1));
      reg_write_word(band_address(2, OFFSET_COL_EDGE + 1), first_set[63:32]);
      reg_read_check(band_address(2, OFFSET_COMMIT));
      push_round(2, STYLE_PAIRS);
      drain();
      read_band_masks(2);
      reg_write_word(band_address(2, OFFSET_COMMIT), 1);
      reg_write_word(band_address(2, OFFSET_COMMIT), 1);
      reg_read_check(band_address(2, OFFSET_COMMIT));
      push_round(2, STYLE_PAIRS);
      drain();
      read_band_masks(2);

      // back-to-back rounds in every band, commits landing somewhere in them
      foreach (busy_bands[i])
        set_masks(busy_bands[i], column_patches(10 + 7 * i, i), row_patches(8), 0);
      for (int b = 0; b < BANDS; b++) begin
        straddle_columns[b] = width_mask(WIDTH);
        for (int r = 0; r < 12; r++)
          push_round(b, STYLE_STRADDLE);
      end
      foreach (busy_bands[i]) begin
        reg_write_word(band_address(busy_bands[i], OFFSET_COMMIT), 1);
        wait_edges(2 * ROWS);
      end
      drain();
      foreach (busy_bands[i])
        read_band_masks(busy_bands[i]);

      // every row of band 5 a row 0, so commits meet row 0 edges
      set_gap(0);
      first_set = column_patches(16);
      second_set = column_patches(5, 2);
      second_set[127:32] = first_set[127:32];
      set_masks(5, first_set, '1);
      straddle_columns[5] = first_set ^ second_set;
      for (int k = 0; k < 400; k++) begin
        push_generated(5, STYLE_STRADDLE);
        push_idle(5, 1);
      end
      for (int k = 0; k < 4; k++) begin
        reg_write_word(band_address(5, OFFSET_COL_EDGE), (k % 2 == 0) ? second_set[31:0] : first_set[31:0]);
        reg_write_word(band_address(5, OFFSET_COMMIT), 1);
        wait_edges(6 + 3 * k);
      end
      drain();
      read_band_masks(5);
      reg_read_check(ADDRESS_BAND_STATUS);
      reg_write_word(ADDRESS_BAND_STATUS, 32'hffff_ffff);
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // Each reset alone in mid-transfer, and an access on the first edge after each reset
    task automatic test_reset_port();
      bit [31:0] data;
      int latency;
      bit [11:0] unmapped [7] = '{12'h005, 12'h0ff, 12'h107, 12'h10e, 12'h10f, 12'h180, 12'hfff};
      start();
      set_gap(10);
      set_masks(1, column_patches(12), row_patches(9));

      // port reset during a shadow write, traffic running
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < 6; r++)
          push_round(b, STYLE_RANDOM);
      wait_edges(40);
      fork
        reg_transfer(1'b1, band_address(1, OFFSET_COL_EDGE + 2), 32'h1234_5678, data);
        begin
          @(negedge reg_clk);
          port_reset(5);
        end
      join
      reg_read_check(band_address(1, OFFSET_COL_EDGE + 2));

      // a request sampled on edge m+2 of the port
      @(negedge reg_clk);
      port_reset(4);
      @(negedge reg_clk);
      reg_transfer(1'b1, band_address(1, OFFSET_ROW_EDGE), 32'ha5a5_0f0f, data, 1, 1);
      reg_read_check(band_address(1, OFFSET_ROW_EDGE));
      drain();

      // port reset during a BIST start
      fork
        reg_transfer(1'b1, ADDRESS_BIST, 1, data);
        begin
          @(negedge reg_clk);
          port_reset(6);
        end
      join
      for (int poll = 0; poll < 40 && bist_running; poll++)
        reg_transfer(1'b0, ADDRESS_BIST, '0, data);
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);

      // core reset just after a read is performed: still acknowledged, with its data
      reg_write_word(ADDRESS_GAP, 37);
      latency = last_access_cycles;
      for (int k = 0; k < 3; k++) begin
        reg_read_check(ADDRESS_GAP);
        if (last_access_cycles < latency)
          latency = last_access_cycles;
      end
      fork
        begin
          reg_transfer(1'b0, ADDRESS_GAP, '0, data, 0);
          if (data != 37)
            fail($sformatf("read performed before a core reset gave %0d, not 37", data));
        end
        begin
          @(negedge reg_clk);
          repeat (latency - 2) @(negedge reg_clk);
          core_reset(6);
        end
      join
      reg_read_check(ADDRESS_GAP);
      reg_read_check(ADDRESS_BIST_PASS);

      // a write held through a core reset is performed after it
      fork
        core_reset(60);
        begin
          @(negedge reg_clk);
          @(negedge reg_clk);
          reg_write_word(ADDRESS_GAP, 32'hffff_ff15);
        end
      join
      reg_read_check(ADDRESS_GAP);

      // resets while the acknowledge of a read is high and its request held
      reg_write_word(ADDRESS_GAP, 23);
      read_through_reset(ADDRESS_GAP, 1'b0);
      reg_write_word(ADDRESS_GAP, 29);
      read_through_reset(ADDRESS_GAP, 1'b1);
      reg_read_check(ADDRESS_GAP);

      // unmapped and read-only addresses
      foreach (unmapped[i])
        reg_write_word(unmapped[i], 32'hdead_beef);
      reg_write_word(ADDRESS_BIST_PASS, 32'hffff_ffff);
      reg_write_word(ADDRESS_BIST_FAIL, 32'hffff_ffff);
      foreach (unmapped[i])
        reg_read_check(unmapped[i]);
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);
      reg_read_check(ADDRESS_BIST);

      // traffic after all of it
      wait_edges(30);
      for (int b = 0; b < BANDS; b++)
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_RANDOM);
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // A source that loses one row: cut round, sticky error, history cleared
    task automatic test_cut_round();
      int gap;
      gap = 12;
      start();
      set_gap(gap);
      set_masks(4, column_patches(11), row_patches(6));
      for (int b = 0; b < BANDS; b++) begin
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_RANDOM);
        for (int j = 0; j < ROWS; j++) begin
          if (b < 4 && j == 41)
            continue;
          if (b == 5 && j == 30)
            push_idle(b, gap - 1);
          push_generated(b, STYLE_RANDOM);
        end
        push_idle(b, gap);
        for (int r = 0; r < 2; r++)
          push_round(b, STYLE_TARGET, 7);
      end
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      reg_write_word(ADDRESS_BAND_STATUS, 32'h0000_0077);
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // BIST that passes, with rows dropped while it runs
    task automatic test_bist_pass();
      bit [31:0] data;
      start();
      reg_write_word(ADDRESS_BIST, 1);
      reg_transfer(1'b0, ADDRESS_BIST, '0, data);
      for (int b = 0; b < BANDS; b++) begin
        push_idle(b, 3 * b);
        for (int j = 0; j < 1 + b % 3; j++)
          push_generated(b, STYLE_RANDOM);
      end
      reg_write_word(ADDRESS_BIST, 1);
      for (int poll = 0; poll < 40 && bist_running; poll++)
        reg_transfer(1'b0, ADDRESS_BIST, '0, data);
      if (bist_running)
        fail("BIST never reports done");
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);
      reg_read_check(ADDRESS_BAND_STATUS, 32'heeee_eeee);
      reg_write_word(ADDRESS_BAND_STATUS, 32'h0800_0000);
      reg_read_check(ADDRESS_BAND_STATUS, 32'heeee_eeee);
      wait_edges(260);
      for (int b = 0; b < BANDS; b++)
        push_round(b, STYLE_RANDOM);
      drain();
      reg_read_check(ADDRESS_BAND_STATUS);
      report_figures(0);
    endtask

    // BIST with one stuck cell planted in one macro
    task automatic test_bist_fault();
      int band;
      int macro;
      int stuck_bit;
      int stuck_value;
      band = 5;
      macro = 0;
      stuck_bit = 77;
      stuck_value = 1;
      void'($value$plusargs("stuck_band=%d", band));
      void'($value$plusargs("stuck_macro=%d", macro));
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      tb_fault_pkg::stuck_instance = $sformatf("g_band[%0d] u_ram_%s", band, macro ? "b" : "a");
      tb_fault_pkg::stuck_bit = stuck_bit;
      tb_fault_pkg::stuck_value = stuck_value[0];
      tb_fault_pkg::stuck_enable = 1'b1;
      fault_mask = 16'(1) << (2 * band + macro);
      start();
      run_bist();
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);

      // the cell repaired: both result sets read 0 while the second run goes, and its fail bit is gone
      tb_fault_pkg::stuck_enable = 1'b0;
      fault_mask = '0;
      reg_write_word(ADDRESS_BIST, 1);
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);
      for (int poll = 0; poll < 40 && bist_running; poll++)
        reg_read_check(ADDRESS_BIST);
      if (bist_running)
        fail("second BIST never reports done");
      reg_read_check(ADDRESS_BIST_PASS);
      reg_read_check(ADDRESS_BIST_FAIL);
      report_figures(0);
    endtask

  endclass

  bench_runner runner = new;

  // Per-edge work: compare, model, reset control, drive. The design's inputs are assigned
  // nonblocking, because a blocking write here was missed by logic that reads them combinationally
  // in one simulator. The new values come back from the procedures as arguments, because the same
  // simulator read the bench variables that they had just written at their old values, and every
  // generated row then reached the pins one edge after the row it was made for.

  always @(negedge clk) begin
    logic [7:0] next_valid;
    logic [1023:0] next_data;
    logic next_reset_n;
    if (ready) begin
      if (checking)
        runner.check_outputs(edge_count + 1);
      runner.check_writes(edge_count);
      runner.step_models(edge_count);
      next_reset_n = runner.core_reset_control();
      runner.drive_streams(next_valid, next_data);
      syndrome_valid <= next_valid;
      syndrome_data <= next_data;
      rst_n <= next_reset_n;
      ->cycle_done;
    end
  end

  // Register port inputs change shortly after the falling edge, once the procedures have set them
  always @(negedge reg_clk) begin
    #1;
    reg_rst_n <= host_rst_n;
    reg_req <= host_req;
    reg_write <= host_write;
    reg_addr <= host_addr;
    reg_wdata <= host_wdata;
  end

  // Register port monitor

  logic reg_ack_before;
  logic [31:0] reg_rdata_before;
  logic reg_req_sampled;
  int reg_reset_cycles;

  always @(posedge reg_clk)
    reg_req_sampled <= reg_req;

  // Checked on the falling edge, where the port's outputs are settled
  always @(negedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_cycles++;
    else
      reg_reset_cycles = 0;
    if (reg_checking) begin
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        runner.fail("reg_ack is unknown");
      else if (reg_ack === 1'b0 && reg_rdata !== 32'd0)
        runner.fail($sformatf("reg_rdata is %08h while reg_ack is 0", reg_rdata));
      else if (reg_ack === 1'b1 && reg_ack_before === 1'b0 && reg_req_sampled !== 1'b1)
        runner.fail("reg_ack rose without a request");
      else if (reg_ack === 1'b1 && reg_ack_before === 1'b1 && reg_rdata !== reg_rdata_before)
        runner.fail($sformatf("reg_rdata changed from %08h to %08h while reg_ack is 1", reg_rdata_before, reg_rdata));
      if (reg_reset_cycles >= 3 && reg_ack !== 1'b0)
        runner.fail("reg_ack is not 0 during the register port reset");
    end
    reg_ack_before = reg_ack;
    reg_rdata_before = reg_rdata;
  end

  // Watchdog

  initial begin
    longint limit_ns;
    limit_ns = 300000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    runner.fail($sformatf("watchdog: run still going after %0d ns", limit_ns));
    $finish;
  end

  // Main

  initial begin
    int seed;
    int selftest_failures;

    failures = 0;
    checking = 0;
    reg_checking = 0;
    core_reset_hold = 0;
    core_live_from = NEVER;
    bist_running = 0;
    bist_window = 0;
    bist_done = 0;
    bist_pass = '0;
    bist_fail = '0;
    fault_mask = '0;
    read_mask = '1;
    last_access_cycles = 0;
    reg_ack_before = 1'b0;
    reg_rdata_before = '0;
    reg_req_sampled = 1'b0;
    reg_reset_cycles = 0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    syndrome_valid = '0;
    syndrome_data = '0;
    stream_valid = '0;
    stream_data = '0;
    core_reset_level = 1'b0;
    host_rst_n = 1'b0;
    host_req = 1'b0;
    host_write = 1'b0;
    host_addr = '0;
    host_wdata = '0;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    for (int b = 0; b < BANDS; b++) begin
      scoreboard[b] = new(b, WIDTH);
      valid_cycles[b] = 0;
      last_driven_defects[b] = '0;
      straddle_columns[b] = '0;
      packed_rows[b] = b;
      for (int j = 0; j < ROWS; j++)
        round_driven_defects[b][j] = '0;
    end
    if ($test$plusargs("inject_model_error"))
      scoreboard[0].inject_error = 1;

    tb_fault_pkg::write_log.delete();
    tb_fault_pkg::log_writes = 1'b1;
    ready = 1'b1;

    selftest_failures = predecoder_model_selftest_pkg::run_all(WIDTH);
    if (selftest_failures != 0)
      runner.fail($sformatf("model self-test: %0d failures", selftest_failures));

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": runner.test_workload();
      "peak": runner.test_peak();
      "random": runner.test_random();
      "overflow": runner.test_overflow();
      "reset_traffic": runner.test_reset_traffic();
      "bist_gap": runner.test_bist_gap();
      "reset_masks": runner.test_reset_masks();
      "commit": runner.test_commit();
      "reset_port": runner.test_reset_port();
      "cut_round": runner.test_cut_round();
      "bist_pass": runner.test_bist_pass();
      "bist_fault": runner.test_bist_fault();
      default: runner.fail($sformatf("unknown test %s", test_name));
    endcase

    runner.drain();
    for (int b = 0; b < BANDS; b++)
      if (scoreboard[b].candidates.size() > 1)
        $display("band %0d: %0d mask histories still fit the words", b, scoreboard[b].candidates.size());
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
