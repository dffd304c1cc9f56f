// Hand-worked cases for the band model

package predecoder_model_selftest_pkg;

  import predecoder_model_pkg::*;

  int failures;
  longint clock_edge;

  function automatic vector_t bits(int columns[$]);
    vector_t value;
    value = '0;
    foreach (columns[k])
      value[columns[k]] = 1'b1;
    return value;
  endfunction

  function automatic vector_t run(int first, int last);
    vector_t value;
    value = '0;
    for (int c = first; c <= last; c++)
      value[c] = 1'b1;
    return value;
  endfunction

  function automatic band_model aligned_model(int width);
    band_model model;
    model = new(0, width);
    model.gap = 1;
    model.step(clock_edge++, 1'b0, '0);
    return model;
  endfunction

  function automatic void take(band_model model, vector_t syndrome);
    model.step(clock_edge++, 1'b1, syndrome);
  endfunction

  function automatic void expect_events(string name, band_model model, int row, int columns[$], int kinds[$]);
    word_t got;
    vector_t want;
    got = model.expected[$];
    want = pack_events(row, columns.size(), columns, kinds);
    if (got.overflow || got.data != want || got.first != (row == 0) || got.row != row) begin
      failures++;
      $display("model self-test %s: expected %s", name, describe_word(0, row == 0, want));
      $display("model self-test %s: model    %s", name, describe_word(got.overflow, got.first, got.data));
    end
  endfunction

  function automatic void expect_overflow(string name, band_model model, int row, vector_t defects);
    word_t got;
    got = model.expected[$];
    if (!got.overflow || got.data != defects || got.first != (row == 0) || got.row != row) begin
      failures++;
      $display("model self-test %s: expected overflow of row %0d, model %s", name, row,
               describe_word(got.overflow, got.first, got.data));
    end
  endfunction

  function automatic void expect_true(string name, bit condition);
    if (!condition) begin
      failures++;
      $display("model self-test %s: failed", name);
    end
  endfunction

  // Takes rows up to and including row last
  function automatic void fill_to(band_model model, int last, vector_t syndrome);
    int row;
    for (int k = 0; k < ROWS; k++) begin
      row = model.expect_row;
      take(model, syndrome);
      if (row == last)
        return;
    end
    failures++;
    $display("model self-test: row %0d never taken", last);
  endfunction

  function automatic int run_all(int width);
    band_model model;
    vector_t previous;
    failures = 0;
    clock_edge = 0;

    // lone defects, reset masks, no history
    model = aligned_model(width);
    take(model, bits('{5, 30}));
    expect_events("lone defects", model, 0, '{5, 30}, '{KIND_FREE, KIND_FREE});

    // runs of 1 to 5, some across a column edge
    model = aligned_model(width);
    model.col_active = '0;
    model.col_active[24] = 1'b1;
    model.col_active[99] = 1'b1;
    take(model, run(22, 26) | run(40, 44));
    expect_events("runs of 3+2 and 5", model, 0, '{22, 24, 25, 40, 42, 44},
                  '{KIND_ROW_PAIR, KIND_FREE, KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_FREE});
    take(model, run(60, 63) | bits('{70}) | run(80, 81) | run(98, 100));
    expect_events("runs of 4, 1, 2, 2+1", model, 1, '{60, 62, 70, 80, 98, 100},
                  '{KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_FREE, KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_FREE});

    // eight events exactly, then nine
    take(model, bits('{0, 10, 20, 30, 50, 60, 70, 90}));
    expect_events("eight events", model, 2, '{0, 10, 20, 30, 50, 60, 70, 90},
                  '{KIND_FREE, KIND_FREE, KIND_FREE, KIND_FREE, KIND_FREE, KIND_FREE, KIND_FREE, KIND_FREE});
    take(model, bits('{0, 10, 20, 30, 50, 60, 70, 90, 110}));
    expect_overflow("nine events", model, 3, bits('{0, 10, 20, 30, 50, 60, 70, 90, 110}));
    take(model, run(30, 47));
    expect_overflow("nine row pairs", model, 4, run(30, 47));
    take(model, run(30, 45));
    expect_events("eight row pairs", model, 5, '{30, 32, 34, 36, 38, 40, 42, 44},
                  '{KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_ROW_PAIR,
                    KIND_ROW_PAIR, KIND_ROW_PAIR, KIND_ROW_PAIR});

    // the example of the take-back rule: columns 30 and 31 in different patches
    model = aligned_model(width);
    model.col_active = '0;
    model.col_active[30] = 1'b1;
    model.row_active = '0;
    model.row_active[20] = 1'b1;
    fill_to(model, 4, '0);
    take(model, bits('{30, 100}));
    expect_events("example row 5", model, 5, '{30, 100}, '{KIND_FREE, KIND_FREE});
    take(model, bits('{30, 31}));
    expect_events("example row 6", model, 6, '{30, 31}, '{KIND_VERTICAL, KIND_FREE});
    take(model, bits('{31}));
    expect_events("vertical pair with a vertical pair's row", model, 7, '{31}, '{KIND_VERTICAL});
    fill_to(model, 19, '0);
    take(model, bits('{64}));
    take(model, bits('{64}));
    expect_events("row 21 under a row edge", model, 21, '{64}, '{KIND_FREE});
    fill_to(model, 62, '0);
    take(model, bits('{12}));
    expect_events("row 63", model, 63, '{12}, '{KIND_FREE});
    expect_true("history after a whole round", model.history);
    take(model, bits('{12}));
    expect_events("row 0 never pairs", model, 0, '{12}, '{KIND_FREE});
    fill_to(model, 4, '0);
    // row 5 had 30 and 100, so a syndrome of 0 at 30 is a defect again
    take(model, bits('{100}));
    expect_events("claimed defect is not time-like", model, 5, '{30}, '{KIND_FREE});
    take(model, '0);
    expect_events("second round row 6", model, 6, '{30, 31}, '{KIND_VERTICAL, KIND_FREE});
    take(model, '0);
    expect_events("second round row 7", model, 7, '{31}, '{KIND_VERTICAL});
    expect_true("unclaimed bits", model.round_unclaimed[5] == '0 && model.round_unclaimed[6] == '0 &&
                model.last_unclaimed[5] == bits('{100}) && model.last_unclaimed[21] == bits('{64}));

    // time-like pair wins over a row pair
    model = aligned_model(width);
    model.col_active = '0;
    model.row_active = '1;
    fill_to(model, 2, '0);
    take(model, bits('{50}));
    fill_to(model, 63, '0);
    fill_to(model, 2, '0);
    take(model, bits('{51}));
    expect_events("time-like over row pair", model, 3, '{50, 51}, '{KIND_TIME_LIKE, KIND_FREE});

    // no unclaimed bits after an overflow, and nothing to claim below it
    model = aligned_model(width);
    model.col_active = '1;
    model.row_active = '0;
    fill_to(model, 8, '0);
    previous = bits('{0, 10, 20, 30, 40, 50, 60, 70, 100});
    take(model, previous);
    expect_overflow("overflow row 9", model, 9, previous);
    take(model, bits('{100}));
    expect_events("under an overflowed row", model, 10, '{100}, '{KIND_FREE});
    fill_to(model, 63, '0);
    fill_to(model, 8, '0);
    take(model, previous ^ bits('{100}));
    expect_events("after an overflowed row", model, 9, '{100}, '{KIND_FREE});
    take(model, '0);
    expect_events("time-like from a free defect", model, 10, '{100}, '{KIND_TIME_LIKE});

    // alignment on an idle gap
    model = new(0, width);
    model.gap = 4;
    for (int k = 0; k < 3; k++)
      model.step(clock_edge++, 1'b0, '0);
    take(model, bits('{1}));
    expect_true("row after G-1 idle edges is dropped", model.expected.size() == 0 && !model.aligned);
    for (int k = 0; k < 4; k++)
      model.step(clock_edge++, 1'b0, '0);
    take(model, bits('{1}));
    expect_true("row after G idle edges is row 0", model.expected.size() == 1 && model.expected[0].first);
    fill_to(model, 9, '0);
    for (int k = 0; k < 3; k++)
      model.step(clock_edge++, 1'b0, '0);
    take(model, '0);
    expect_true("gap of G-1 inside a round", model.expect_row == 11 && !model.align_error);
    for (int k = 0; k < 4; k++)
      model.step(clock_edge++, 1'b0, '0);
    expect_true("gap of G cuts the round", model.align_error && model.expect_row == 0 && !model.history);
    model.gap = 0;
    take(model, '0);
    model.step(clock_edge++, 1'b0, '0);
    expect_true("G of 0 acts as 1", model.expect_row == 0);

    // commit at the next row 0, cancelled by a shadow write
    model = aligned_model(width);
    model.write_register(0, 32'h0000_0000);
    model.commit_open();
    model.commit_done();
    expect_true("commit pending", model.read_register(6) == 1);
    model.write_register(1, 32'h0000_0000);
    expect_true("shadow write cancels", model.read_register(6) == 0);
    take(model, run(3, 4));
    expect_events("old masks", model, 0, '{3, 4}, '{KIND_FREE, KIND_FREE});
    model.commit_open();
    model.commit_done();
    fill_to(model, 63, '0);
    expect_true("pending until row 0", model.read_register(6) == 1 && model.read_register(8) == '1);
    take(model, run(3, 4) | run(40, 41));
    expect_events("new masks", model, 0, '{40}, '{KIND_ROW_PAIR});
    expect_true("copied", model.read_register(6) == 0 && model.read_register(8) == 0 &&
                model.read_register(9) == 0 && model.read_register(10) == '1);

    return failures;
  endfunction

endpackage
