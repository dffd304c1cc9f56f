// Reference model of one band as seen at the top's ports, and the scoreboard built on it

package predecoder_model_pkg;

  localparam int ROWS = 64;
  localparam int BANDS = 8;
  localparam int LATENCY = 9;
  localparam int MAX_EVENTS = 8;
  localparam int TAIL_FIRST_ROW = 58;
  localparam int WRITE_DELAY = 5;

  localparam int KIND_TIME_LIKE = 0;
  localparam int KIND_ROW_PAIR = 1;
  localparam int KIND_VERTICAL = 2;
  localparam int KIND_FREE = 3;

  typedef bit [127:0] vector_t;

  // Everything one row gives, for checking and for stimulus generators
  typedef struct packed {
    vector_t defects;
    vector_t time_like;
    vector_t row_pairs;
    vector_t local_free;
    vector_t vertical;
    vector_t free_mask;
    int count;
    bit overflow;
    vector_t word;
  } row_result_t;

  // One expected event word
  typedef struct packed {
    bit overflow;
    bit first;
    vector_t data;
    int row;
    longint taken;
    longint due;
    bit optional;
  } word_t;

  // One expected ring-buffer write: the row held in the tile, written when the next row is taken
  typedef struct packed {
    bit parity;
    int row;
    vector_t syndrome;
    vector_t unclaimed;
    longint taken;
    longint due;
    bit optional;
  } state_write_t;

  // One write seen at a macro of the band
  typedef struct packed {
    bit macro_b;
    int address;
    bit [255:0] data;
  } seen_write_t;

  function automatic vector_t width_mask(int width);
    vector_t mask;
    mask = '0;
    for (int c = 0; c < width; c++)
      mask[c] = 1'b1;
    return mask;
  endfunction

  function automatic int popcount(vector_t value);
    int total;
    total = 0;
    for (int c = 0; c < 128; c++)
      total += value[c];
    return total;
  endfunction

  function automatic vector_t pack_events(int row, int count, int columns[$], int kinds[$]);
    vector_t word;
    word = '0;
    for (int k = 0; k < columns.size(); k++) begin
      word[9*k +: 7] = columns[k][6:0];
      word[9*k+7 +: 2] = kinds[k][1:0];
    end
    word[75:72] = count[3:0];
    word[81:76] = row[5:0];
    return word;
  endfunction

  // Defects, pairing, count and event word of one row
  function automatic row_result_t evaluate_row(int width, int row, vector_t syndrome, vector_t previous,
                                               vector_t unclaimed, vector_t free_above, bit may_pair,
                                               vector_t col_edge);
    row_result_t result;
    vector_t remaining;
    int position [128];
    int columns [$];
    int kinds [$];

    result = '0;
    result.defects = (syndrome ^ previous) & width_mask(width);
    result.time_like = result.defects & unclaimed;
    remaining = result.defects & ~result.time_like;

    // runs paired from their left end
    for (int c = 0; c < width; c++) begin
      position[c] = 0;
      if (remaining[c] && c > 0 && remaining[c-1] && !col_edge[c-1])
        position[c] = position[c-1] + 1;
    end
    for (int c = 0; c < width; c++) begin
      bit linked_right;
      if (!remaining[c] || position[c] % 2 == 1)
        continue;
      linked_right = (c + 1 < width) && remaining[c+1] && !col_edge[c];
      if (linked_right)
        result.row_pairs[c] = 1'b1;
      else
        result.local_free[c] = 1'b1;
    end

    result.count = popcount(result.time_like) + popcount(result.row_pairs) + popcount(result.local_free);
    result.overflow = result.count > MAX_EVENTS;

    if (result.overflow) begin
      result.word = result.defects;
      return result;
    end

    // claim loop
    if (may_pair && row != 0)
      result.vertical = result.local_free & free_above;
    result.free_mask = result.local_free & ~result.vertical;

    for (int c = 0; c < width; c++) begin
      if (result.time_like[c]) begin
        columns.push_back(c);
        kinds.push_back(KIND_TIME_LIKE);
      end else if (result.row_pairs[c]) begin
        columns.push_back(c);
        kinds.push_back(KIND_ROW_PAIR);
      end else if (result.local_free[c]) begin
        columns.push_back(c);
        kinds.push_back(result.vertical[c] ? KIND_VERTICAL : KIND_FREE);
      end
    end
    result.word = pack_events(row, result.count, columns, kinds);
    return result;
  endfunction

  function automatic string describe_word(bit overflow, bit first, vector_t data);
    string text;
    int count;
    if (overflow)
      return $sformatf("overflow first=%0d defects=%032h", first, data);
    count = data[75:72];
    text = $sformatf("row %0d first=%0d n=%0d:", data[81:76], first, count);
    for (int k = 0; k < MAX_EVENTS; k++)
      if (k < count)
        text = {text, $sformatf(" %0d/k%0d", data[9*k +: 7], data[9*k+7 +: 2])};
    if (data[127:82] != 0 || (count < MAX_EVENTS && data[71:0] >> (9*count) != 0))
      text = {text, $sformatf(" raw=%032h", data)};
    return text;
  endfunction

  class band_model;
    int band;
    int width;
    int gap;

    // alignment and history
    bit aligned;
    bit history;
    bit armed;
    bit align_error;
    bit bist_drop;
    bit bist_active;
    int expect_row;
    int idle;

    // masks and commit
    vector_t col_active;
    vector_t col_shadow;
    bit [63:0] row_active;
    bit [63:0] row_shadow;
    bit commit_pending;
    bit commit_unsure;

    // previous round's state and the round being taken
    vector_t last_syndrome [ROWS];
    vector_t last_unclaimed [ROWS];
    vector_t round_syndrome [ROWS];
    vector_t round_unclaimed [ROWS];
    vector_t free_above;

    // round parity and the row whose write waits for the next row
    bit parity;
    bit held_valid;
    int held_row;
    bit held_parity;
    vector_t held_syndrome;

    word_t expected [$];
    state_write_t writes [$];
    longint rows_taken;

    function new(int band, int width);
      this.band = band;
      this.width = width;
      rows_taken = 0;
      reset_core();
    endfunction

    function void reset_core();
      gap = 255;
      aligned = 0;
      history = 0;
      armed = 0;
      align_error = 0;
      bist_drop = 0;
      bist_active = 0;
      expect_row = 0;
      idle = 0;
      col_active = width_mask(width);
      col_shadow = width_mask(width);
      row_active = '1;
      row_shadow = '1;
      commit_pending = 0;
      commit_unsure = 0;
      free_above = '0;
      parity = 0;
      held_valid = 0;
      held_row = 0;
      held_parity = 0;
      held_syndrome = '0;
      for (int j = 0; j < ROWS; j++) begin
        last_syndrome[j] = '0;
        last_unclaimed[j] = '0;
        round_syndrome[j] = '0;
        round_unclaimed[j] = '0;
      end
    endfunction

    function band_model clone();
      band_model copy;
      copy = new(band, width);
      copy.gap = gap;
      copy.aligned = aligned;
      copy.history = history;
      copy.armed = armed;
      copy.align_error = align_error;
      copy.bist_drop = bist_drop;
      copy.bist_active = bist_active;
      copy.expect_row = expect_row;
      copy.idle = idle;
      copy.col_active = col_active;
      copy.col_shadow = col_shadow;
      copy.row_active = row_active;
      copy.row_shadow = row_shadow;
      copy.commit_pending = commit_pending;
      copy.commit_unsure = commit_unsure;
      copy.free_above = free_above;
      copy.parity = parity;
      copy.held_valid = held_valid;
      copy.held_row = held_row;
      copy.held_parity = held_parity;
      copy.held_syndrome = held_syndrome;
      for (int j = 0; j < ROWS; j++) begin
        copy.last_syndrome[j] = last_syndrome[j];
        copy.last_unclaimed[j] = last_unclaimed[j];
        copy.round_syndrome[j] = round_syndrome[j];
        copy.round_unclaimed[j] = round_unclaimed[j];
      end
      foreach (expected[k])
        copy.expected.push_back(expected[k]);
      foreach (writes[k])
        copy.writes.push_back(writes[k]);
      copy.rows_taken = rows_taken;
      return copy;
    endfunction

    function bit same_as(band_model other);
      if (gap != other.gap || aligned != other.aligned || history != other.history || armed != other.armed)
        return 0;
      if (align_error != other.align_error || bist_drop != other.bist_drop || bist_active != other.bist_active)
        return 0;
      if (expect_row != other.expect_row || idle != other.idle)
        return 0;
      if (col_active != other.col_active || col_shadow != other.col_shadow)
        return 0;
      if (row_active != other.row_active || row_shadow != other.row_shadow)
        return 0;
      if (commit_pending != other.commit_pending || commit_unsure != other.commit_unsure)
        return 0;
      if (free_above != other.free_above || expected.size() != other.expected.size())
        return 0;
      if (parity != other.parity || held_valid != other.held_valid || held_row != other.held_row ||
          held_parity != other.held_parity || held_syndrome != other.held_syndrome)
        return 0;
      if (writes.size() != other.writes.size())
        return 0;
      foreach (writes[k])
        if (writes[k] != other.writes[k])
          return 0;
      for (int j = 0; j < ROWS; j++)
        if (last_syndrome[j] != other.last_syndrome[j] || last_unclaimed[j] != other.last_unclaimed[j] ||
            round_syndrome[j] != other.round_syndrome[j] || round_unclaimed[j] != other.round_unclaimed[j])
          return 0;
      foreach (expected[k])
        if (expected[k] != other.expected[k])
          return 0;
      return 1;
    endfunction

    // Masks that the next row will run with, when it is known
    function vector_t next_col_edge();
      if (expect_row == 0 && commit_pending)
        return col_shadow;
      return col_active;
    endfunction

    function bit [63:0] next_row_edge();
      if (expect_row == 0 && commit_pending)
        return row_shadow;
      return row_active;
    endfunction

    function vector_t next_unclaimed();
      return history ? last_unclaimed[expect_row] : '0;
    endfunction

    function vector_t next_previous();
      return history ? last_syndrome[expect_row] : '0;
    endfunction

    // Free defects of the row above that the next row may claim
    function vector_t next_claimable();
      bit [63:0] row_edge;
      row_edge = next_row_edge();
      if (expect_row == 0 || row_edge[expect_row-1])
        return '0;
      return free_above;
    endfunction

    // A row 0 taken while a commit write may or may not have landed
    function bit branch_point(bit valid);
      return valid && !bist_active && aligned && expect_row == 0 && commit_unsure;
    endfunction

    function void step(longint sample_edge, bit valid, vector_t syndrome);
      int threshold;
      threshold = (gap == 0) ? 1 : gap;
      if (bist_active) begin
        if (valid)
          bist_drop = 1;
        return;
      end
      if (valid) begin
        idle = 0;
        if (aligned)
          take_row(sample_edge, syndrome);
        return;
      end
      if (idle < 100000)
        idle++;
      if (idle >= threshold) begin
        if (!aligned) begin
          aligned = 1;
          expect_row = 0;
        end else if (expect_row != 0) begin
          align_error = 1;
          history = 0;
          armed = 0;
          expect_row = 0;
        end
      end
    endfunction

    function void take_row(longint sample_edge, vector_t syndrome);
      int row;
      row_result_t result;
      word_t word;
      bit may_pair;

      row = expect_row;
      if (row == 0) begin
        if (commit_pending) begin
          col_active = col_shadow;
          row_active = row_shadow;
          commit_pending = 0;
        end
        if (!history)
          armed = 1;
      end

      may_pair = (row != 0) && !row_active[row-1];
      result = evaluate_row(width, row, syndrome,
                            history ? last_syndrome[row] : '0,
                            history ? last_unclaimed[row] : '0,
                            free_above, may_pair, col_active);

      if (row != 0)
        round_unclaimed[row-1] = free_above & ~result.vertical;
      round_syndrome[row] = syndrome & width_mask(width);

      // the held row goes to the macro of its own round, tail rows excepted
      if (held_valid && held_row < TAIL_FIRST_ROW) begin
        state_write_t write;
        write.parity = held_parity;
        write.row = held_row;
        write.syndrome = held_syndrome;
        write.unclaimed = free_above & ~result.vertical;
        write.taken = sample_edge;
        write.due = sample_edge + WRITE_DELAY;
        write.optional = 0;
        writes.push_back(write);
      end
      held_valid = 1;
      held_row = row;
      held_parity = parity;
      held_syndrome = syndrome & width_mask(width);
      free_above = result.free_mask;

      if (row == ROWS - 1) begin
        parity = !parity;
        round_unclaimed[row] = result.free_mask;
        for (int j = 0; j < ROWS; j++) begin
          last_syndrome[j] = round_syndrome[j];
          last_unclaimed[j] = round_unclaimed[j];
        end
        if (armed)
          history = 1;
      end

      word.overflow = result.overflow;
      word.first = (row == 0);
      word.data = result.word;
      word.row = row;
      word.taken = sample_edge;
      word.due = sample_edge + LATENCY;
      word.optional = 0;
      expected.push_back(word);
      rows_taken++;
      expect_row = (row + 1) % ROWS;
    endfunction

    function void bist_start();
      bist_active = 1;
    endfunction

    function void bist_end();
      bist_active = 0;
      aligned = 0;
      history = 0;
      armed = 0;
      expect_row = 0;
      idle = 0;
    endfunction

    // Register side, applied once the access is known to be done
    function void write_register(int offset, bit [31:0] data);
      case (offset)
        0, 1, 2, 3: begin
          col_shadow[32*offset +: 32] = data;
          col_shadow &= width_mask(width);
          commit_pending = 0;
        end
        4, 5: begin
          row_shadow[32*(offset-4) +: 32] = data;
          commit_pending = 0;
        end
        default: ;
      endcase
    endfunction

    function void commit_open();
      commit_unsure = 1;
    endfunction

    function void commit_done();
      if (commit_unsure)
        commit_pending = 1;
      commit_unsure = 0;
    endfunction

    function bit [31:0] read_register(int offset);
      case (offset)
        0, 1, 2, 3: return col_shadow[32*offset +: 32];
        4, 5: return row_shadow[32*(offset-4) +: 32];
        6: return {31'd0, commit_pending};
        8, 9, 10, 11: return col_active[32*(offset-8) +: 32];
        12, 13: return row_active[32*(offset-12) +: 32];
        default: return 32'd0;
      endcase
    endfunction

    function bit [3:0] status();
      return {bist_drop, align_error, history, aligned};
    endfunction

    function void clear_sticky(bit [3:0] bits);
      if (bits[2])
        align_error = 0;
      if (bits[3])
        bist_drop = 0;
    endfunction
  endclass

  // Every band model that the outputs so far allow; more than one only around a commit
  class band_scoreboard;
    int band;
    band_model candidates [$];
    longint words_checked;
    longint writes_checked;
    longint kind_count [4];
    longint overflow_words;
    longint full_words;
    longint forks;
    int max_latency;
    int inject_error;
    string report;

    function new(int band, int width);
      band_model first;
      this.band = band;
      first = new(band, width);
      candidates.push_back(first);
      words_checked = 0;
      writes_checked = 0;
      overflow_words = 0;
      full_words = 0;
      forks = 0;
      foreach (kind_count[k])
        kind_count[k] = 0;
      max_latency = 0;
      inject_error = 0;
    endfunction

    function band_model first_candidate();
      return candidates[0];
    endfunction

    function void merge();
      for (int i = candidates.size() - 1; i > 0; i--)
        for (int k = 0; k < i; k++)
          if (candidates[i].same_as(candidates[k])) begin
            candidates.delete(i);
            break;
          end
    endfunction

    // Compare what the band put out before edge seen; returns 0 on a mismatch
    function bit check(longint seen, logic valid, logic overflow, logic first, logic [127:0] data);
      band_model kept [$];
      string first_reason;
      int latency;

      if (valid !== 1'b1 && valid !== 1'b0) begin
        report = $sformatf("band %0d edge %0d: event_valid is %b", band, seen, valid);
        return 0;
      end
      if (!valid && (overflow !== 1'b0 || first !== 1'b0 || data !== '0)) begin
        report = $sformatf("band %0d edge %0d: idle word not 0 (overflow %b first %b data %032h)",
                           band, seen, overflow, first, data);
        return 0;
      end

      first_reason = "";
      latency = 0;
      foreach (candidates[i]) begin
        band_model model;
        string reason;
        bit good;
        model = candidates[i];
        reason = "";
        good = 1;

        // words of a reset pipeline may or may not come out, but once one is lost so are the rest
        if (model.expected.size() > 0 && model.expected[0].optional && model.expected[0].due <= seen &&
            !valid) begin
          word_t survivors [$];
          foreach (model.expected[k])
            if (!model.expected[k].optional)
              survivors.push_back(model.expected[k]);
          model.expected = survivors;
        end

        if (valid) begin
          if (model.expected.size() == 0 || model.expected[0].due > seen) begin
            good = 0;
            reason = $sformatf("unexpected word %s", describe_word(overflow, first, data));
          end else begin
            word_t want;
            vector_t want_data;
            want = model.expected[0];
            want_data = want.data;
            if (inject_error > 0 && !want.optional)
              want_data[0] = ~want_data[0];
            if (want.due != seen) begin
              good = 0;
              reason = $sformatf("row %0d taken at edge %0d is late", want.row, want.taken);
            end else if (overflow !== want.overflow || first !== want.first || data !== want_data) begin
              good = 0;
              reason = $sformatf("row %0d taken at edge %0d\n  expected %s\n  got      %s", want.row,
                                 want.taken, describe_word(want.overflow, want.first, want_data),
                                 describe_word(overflow, first, data));
            end else begin
              latency = int'(seen - want.taken);
              void'(model.expected.pop_front());
            end
          end
        end else if (model.expected.size() > 0 && model.expected[0].due <= seen) begin
          good = 0;
          reason = $sformatf("no word for row %0d taken at edge %0d", model.expected[0].row,
                             model.expected[0].taken);
        end

        if (good)
          kept.push_back(model);
        else if (first_reason == "")
          first_reason = reason;
      end

      if (kept.size() == 0) begin
        report = $sformatf("band %0d edge %0d: %s", band, seen, first_reason);
        return 0;
      end
      if (valid) begin
        words_checked++;
        if (overflow) begin
          overflow_words++;
        end else begin
          if (data[75:72] == MAX_EVENTS)
            full_words++;
          for (int k = 0; k < MAX_EVENTS && k < data[75:72]; k++)
            kind_count[data[9*k+7 +: 2]]++;
        end
        if (inject_error > 0)
          inject_error--;
        if (latency > max_latency)
          max_latency = latency;
      end
      candidates = kept;
      return 1;
    endfunction

    function string describe_write(bit macro_b, int address, bit [255:0] data);
      return $sformatf("word %0d of macro %s, syndrome %032h unclaimed %032h", address, macro_b ? "B" : "A",
                       data[127:0], data[255:128]);
    endfunction

    // Compare the macro writes captured on one edge with the writes due on it; returns 0 on a mismatch.
    // While BIST may drive the macros nothing is judged, and the writes due are let go.
    function bit check_writes(longint capture_edge, bit judged, seen_write_t seen [$]);
      band_model kept [$];
      string first_reason;

      first_reason = "";
      foreach (candidates[i]) begin
        band_model model;
        state_write_t due [$];
        string reason;
        model = candidates[i];
        reason = "";
        while (model.writes.size() > 0 && model.writes[0].due <= capture_edge)
          due.push_back(model.writes.pop_front());

        if (judged) begin
          foreach (seen[s]) begin
            int found;
            found = -1;
            foreach (due[k])
              if (found < 0 && seen[s].macro_b == !due[k].parity && seen[s].address == due[k].row &&
                  seen[s].data == {due[k].unclaimed, due[k].syndrome})
                found = k;
            if (found >= 0) begin
              due.delete(found);
            end else if (reason == "") begin
              reason = $sformatf("unexpected write to %s",
                                 describe_write(seen[s].macro_b, seen[s].address, seen[s].data));
              foreach (due[k])
                reason = {reason, $sformatf("\n  expected row %0d taken at edge %0d: %s", due[k].row, due[k].taken,
                                            describe_write(!due[k].parity, due[k].row,
                                                           {due[k].unclaimed, due[k].syndrome}))};
            end
          end
          foreach (due[k])
            if (!due[k].optional && reason == "")
              reason = $sformatf("no write of row %0d taken at edge %0d (%s)", due[k].row, due[k].taken,
                                 describe_write(!due[k].parity, due[k].row, {due[k].unclaimed, due[k].syndrome}));
        end

        if (reason == "")
          kept.push_back(model);
        else if (first_reason == "")
          first_reason = reason;
      end

      if (kept.size() == 0) begin
        report = $sformatf("band %0d edge %0d: %s", band, capture_edge, first_reason);
        return 0;
      end
      if (judged)
        writes_checked += seen.size();
      candidates = kept;
      return 1;
    endfunction

    function void step(longint sample_edge, bit valid, vector_t syndrome);
      int count;
      count = candidates.size();
      for (int i = 0; i < count; i++)
        if (candidates[i].branch_point(valid)) begin
          band_model landed;
          landed = candidates[i].clone();
          landed.commit_unsure = 0;
          landed.commit_pending = 1;
          candidates.push_back(landed);
          forks++;
        end
      foreach (candidates[i])
        candidates[i].step(sample_edge, valid, syndrome);
      merge();
    endfunction

    // Core reset seen on edge: words due later may be lost, and the state is cleared
    function void reset_core(longint sample_edge);
      foreach (candidates[i]) begin
        band_model model;
        model = candidates[i];
        foreach (model.expected[k])
          if (model.expected[k].due > sample_edge)
            model.expected[k].optional = 1;
        foreach (model.writes[k])
          if (model.writes[k].due > sample_edge)
            model.writes[k].optional = 1;
        model.reset_core();
      end
    endfunction

    // A read of a band register keeps the candidates that agree with it
    function bit check_read(int offset, bit [31:0] value, output bit [31:0] wanted);
      band_model kept [$];
      wanted = candidates[0].read_register(offset);
      foreach (candidates[i])
        if (candidates[i].read_register(offset) == value)
          kept.push_back(candidates[i]);
      if (kept.size() == 0)
        return 0;
      candidates = kept;
      return 1;
    endfunction

    function bit drained();
      foreach (candidates[i]) begin
        foreach (candidates[i].expected[k])
          if (!candidates[i].expected[k].optional)
            return 0;
        foreach (candidates[i].writes[k])
          if (!candidates[i].writes[k].optional)
            return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
