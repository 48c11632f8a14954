// Unit tests of the reference model
module htf_model_test;

  import htf_model_pkg::*;

  localparam int COLUMNS = 32;
  localparam int HEADER_SLOT = 4;
  localparam int TEST_COLUMNS [3] = '{24, 32, 40};

  int checks = 0;
  int errors = 0;

  function automatic void expect_equal(string what, int seen, int expected);
    checks++;
    if (seen != expected) begin
      errors++;
      $display("MISMATCH %s: %0d, expected %0d", what, seen, expected);
    end
  endfunction

  // Floor division written without shifts, as the reference for the vote formula
  function automatic int floor_divide(int numerator, int divisor);
    int quotient;
    quotient = numerator / divisor;
    if (numerator % divisor != 0 && numerator < 0)
      quotient--;
    return quotient;
  endfunction

  // Model stepped to a given slot of a given period, without traffic
  function automatic htf_model model_at(int period_index, int slot);
    htf_model model;
    model = new(COLUMNS, HEADER_SLOT);
    while (model.start_delay > 0 || model.period_index < period_index || model.slot < slot)
      model.run_cycle(0);
    return model;
  endfunction

  function automatic void run_periods(htf_model model, int periods);
    int target;
    target = model.period_index + periods;
    while (model.period_index < target || model.slot != 0)
      model.run_cycle(0);
  endfunction

  task automatic test_votes();
    int mismatches;

    // Worked cases, with the column given
    expect_equal("example phi 10 slope 8 row 0", vote_column(10, 8, 0), -1);
    expect_equal("example phi 10 slope 8 row 7", vote_column(10, 8, 7), 3);
    expect_equal("phi 0 slope 1 row 3", vote_column(0, 1, 3), -1);
    expect_equal("phi 0 slope 1 row 4", vote_column(0, 1, 4), 0);
    expect_equal("position -32", vote_column(0, 32, 3), -1);
    expect_equal("position -33", vote_column(4, 7, 0), -2);
    expect_equal("position 31", vote_column(7, 3, 4), 0);
    expect_equal("position 32", vote_column(8, 0, 5), 1);
    expect_equal("phi 0 at the clamp row 0", vote_column(0, 68, 0), -15);
    expect_equal("phi 2047 at the clamp row 7", vote_column(2047, 68, 7), 270);
    expect_equal("slope 254 row 0", vote_column(0, 254, 0), -56);

    // Every phi, slope and row against plain division
    mismatches = 0;
    for (int phi = 0; phi < 2048; phi++)
      for (int slope_value = 0; slope_value < 256; slope_value++)
        for (int row = 0; row < ROWS; row++)
          if (vote_column(phi, slope_value, row)
              != floor_divide(4 * phi + (2 * row - 7) * slope_value, 32))
            mismatches++;
    expect_equal("vote formula against division", mismatches, 0);
  endtask

  task automatic test_slopes();
    int mismatches;
    int product;

    expect_equal("clamp at 24 columns", slope_limit(24), 50);
    expect_equal("clamp at 32 columns", slope_limit(32), 68);
    expect_equal("clamp at 40 columns", slope_limit(40), 86);
    expect_equal("radius 255 step 1", layer_slope(255, 1, 32), 0);
    expect_equal("radius 16 step 16", layer_slope(16, 16, 32), 1);
    expect_equal("radius 1 step 255", layer_slope(1, 255, 32), 0);
    expect_equal("just below the clamp", layer_slope(67, 256 - 1, 32), 66);
    expect_equal("exactly the clamp", layer_slope(136, 128, 32), 68);
    expect_equal("one step over the clamp", layer_slope(137, 128, 32), 68);
    expect_equal("largest product", layer_slope(255, 255, 32), 68);

    mismatches = 0;
    foreach (TEST_COLUMNS[index]) begin
      for (int radius = 0; radius < 256; radius++) begin
        for (int step = 0; step < 256; step++) begin
          product = radius * step / 256;
          if (product > 16 * (TEST_COLUMNS[index] - 2) / 7)
            product = 16 * (TEST_COLUMNS[index] - 2) / 7;
          if (layer_slope(radius, step, TEST_COLUMNS[index]) != product)
            mismatches++;
        end
      end
    end
    expect_equal("slope formula against division", mismatches, 0);
  endtask

  task automatic test_acceptance();
    htf_model model;
    int slice;

    // Judged in slot 11 and slot 12 of period 9, with D = 4
    model = model_at(9, 11);
    slice = 9 - 3;
    model.judge(0, hit_word(0, 100, slice, 5));
    expect_equal("age D - 1 in slot 11 stored", model.stored_hits(), 1);
    model.run_cycle(0);
    model.judge(1, hit_word(0, 100, slice, 5));
    expect_equal("age D - 1 in slot 12 late", model.late_hits, 1);
    model.judge(1, hit_word(0, 100, slice + 1, 5));
    expect_equal("age D - 2 in slot 12 stored", model.stored_hits(), 2);
    model.judge(1, hit_word(0, 100, 9, 5));
    expect_equal("age 0 stored", model.stored_hits(), 3);
    model.judge(1, hit_word(0, 100, 10, 5));
    expect_equal("one slice ahead early", model.early_hits, 1);
    model.judge(1, hit_word(0, 100, (9 - 255) & 511, 5));
    expect_equal("age 255 late", model.late_hits, 2);
    model.judge(1, hit_word(0, 100, (9 - 256) & 511, 5));
    expect_equal("age 256 early", model.early_hits, 2);

    // Ninth hit of one link and slice
    model = model_at(9, 0);
    for (int entry = 0; entry < SLICE_ENTRIES; entry++)
      model.judge(2, hit_word(entry, 50, 8, entry));
    model.judge(3, hit_word(0, 50, 8, 0));
    expect_equal("eight hits on link 2", model.stored_hits(), 9);
    model.judge(2, hit_word(0, 50, 8, 0));
    expect_equal("ninth hit on link 2", model.overflow_hits, 1);

    // Slice 0 after a wrap of the period number
    model = model_at(9, 0);
    model.period = 1;
    model.judge(0, hit_word(0, 50, 510, 0));
    expect_equal("age 3 across the wrap stored", model.stored_hits(), 1);
  endtask

  task automatic test_update_groups();
    htf_model model;
    logic [31:0] word;

    // Entry and expiry of one cell in the same group, at 31
    model = model_at(9, 0);
    word = hit_word(0, 8 * 10, 0, 0);
    model.set_counter(0, 10, 0, 31);
    model.entered_count[model.history_place(9, 0)] = 1;
    model.entered_hit[model.history_place(9, 0) * SLICE_ENTRIES] = word;
    model.entered_count[model.history_place(10, 2)] = 1;
    model.entered_hit[model.history_place(10, 2) * SLICE_ENTRIES] = word;
    model.run_cycle(0);
    expect_equal("net change then clamp", model.counter_value(0, 10, 0), 31);

    // 34 votes onto one cell, then six taken away
    model = model_at(9, 0);
    model.set_counter(0, 10, 0, 26);
    model.entered_count[model.history_place(9, 0)] = 4;
    model.entered_count[model.history_place(9, 1)] = 4;
    for (int entry = 0; entry < 4; entry++) begin
      model.entered_hit[model.history_place(9, 0) * SLICE_ENTRIES + entry] = word;
      model.entered_hit[model.history_place(9, 1) * SLICE_ENTRIES + entry] = word;
    end
    for (int cycle = 0; cycle < 4; cycle++)
      model.run_cycle(0);
    expect_equal("saturated after 34 votes", model.counter_value(0, 10, 0), 31);
    model = model_at(9, 0);
    model.set_counter(0, 10, 0, 31);
    model.entered_count[model.history_place(10, 2)] = 6;
    for (int entry = 0; entry < 6; entry++)
      model.entered_hit[model.history_place(10, 2) * SLICE_ENTRIES + entry] = word;
    for (int cycle = 0; cycle < 6; cycle++)
      model.run_cycle(0);
    expect_equal("six removed from a saturated cell", model.counter_value(0, 10, 0), 25);

    // Votes in the guard columns, through the crossbar
    model = model_at(9, 0);
    model.radius[0] = 16;
    model.step = 128;
    word = hit_word(0, 8 * COLUMNS, 0, 0);
    model.entered_count[model.history_place(9, 0)] = 1;
    model.entered_hit[model.history_place(9, 0) * SLICE_ENTRIES] = word;
    model.run_cycle(0);
    expect_equal("own column of tile 1", model.counter_value(1, 0, 4), 1);
    expect_equal("east guard of tile 0", model.counter_value(0, COLUMNS, 4), 1);
    expect_equal("west guard of tile 1", model.counter_value(1, -1, 3), 1);
    expect_equal("own column of tile 0", model.counter_value(0, COLUMNS - 1, 3), 1);
  endtask

  function automatic htf_model model_with_counters();
    htf_model model;
    model = model_at(9, 15);
    for (int row = 0; row < ROWS; row++)
      model.threshold[row] = 1;
    return model;
  endfunction

  task automatic test_ties();
    htf_model model;
    packet_t packet;

    // Nine equal peaks in three tiles: four, four and one are kept, the eighth by column
    model = model_with_counters();
    for (int row = 0; row < 5; row++)
      model.set_counter(2, 5, row, 7);
    for (int row = 0; row < 5; row++)
      model.set_counter(4, 9, row, 7);
    model.set_counter(1, 20, 6, 7);
    model.search_peaks(packet);
    expect_equal("candidates", packet.count, 8);
    expect_equal("first column", packet.candidate[0][10:3], COLUMNS + 20);
    expect_equal("second column", packet.candidate[1][10:3], 2 * COLUMNS + 5);
    expect_equal("second row", packet.candidate[1][2:0], 0);
    expect_equal("fifth row", packet.candidate[4][2:0], 3);
    expect_equal("eighth column", packet.candidate[7][10:3], 4 * COLUMNS + 9);
    expect_equal("eighth row", packet.candidate[7][2:0], 2);

    // Higher count first, then lower column, then lower row
    model = model_with_counters();
    model.set_counter(0, 3, 2, 5);
    model.set_counter(0, 3, 1, 5);
    model.set_counter(5, 0, 0, 6);
    model.search_peaks(packet);
    expect_equal("best count", packet.candidate[0], candidate_field(6, 5 * COLUMNS, 0));
    expect_equal("row order", packet.candidate[1], candidate_field(5, 3, 1));

    // A plateau keeps only its west cell, and a guard neighbour can deny a peak
    model = model_with_counters();
    model.set_counter(3, 7, 0, 4);
    model.set_counter(3, 8, 0, 4);
    model.set_counter(3, 0, 1, 3);
    model.set_counter(3, -1, 1, 4);
    model.set_counter(3, COLUMNS - 1, 2, 4);
    model.set_counter(3, COLUMNS, 2, 4);
    model.search_peaks(packet);
    expect_equal("plateau and guards", packet.count, 2);
    expect_equal("plateau west cell", packet.candidate[0], candidate_field(4, 3 * COLUMNS + 7, 0));
    expect_equal("equal east guard", packet.candidate[1],
                 candidate_field(4, 3 * COLUMNS + COLUMNS - 1, 2));

    // Thresholds per row
    model = model_with_counters();
    model.threshold[0] = 5;
    model.set_counter(0, 4, 0, 4);
    model.set_counter(0, 4, 1, 4);
    model.search_peaks(packet);
    expect_equal("below threshold", packet.count, 1);
  endtask

  task automatic test_packets();
    htf_model model;
    logic [31:0] header;

    // Header in its slot, written into an empty FIFO and presented a cycle later
    model = model_at(2, HEADER_SLOT);
    model.late_hits = 3;
    expect_equal("nothing before the header", model.expected_valid(), 0);
    model.schedule(0, hit_word(0, 0, 200, 0), model.cycle);
    model.run_cycle(0);
    header = model.expected_word();
    expect_equal("header presented", model.expected_valid(), 1);
    expect_equal("header slice", header[26:18], 508);
    expect_equal("header late count", header[13:10], 3);
    expect_equal("early hit of the header cycle kept", model.early_hits, 1);
    expect_equal("latency", model.cycle - model.expected_start(), 32 + HEADER_SLOT + 1);

    // A full FIFO drops a packet, and the counts wait for a written header
    model = model_at(2, 0);
    for (int period = 0; period < 18; period++) begin
      model.late_hits = model.late_hits + 1;
      run_periods(model, 1);
    end
    expect_equal("words held", model.fifo_word.size(), 16);
    expect_equal("dropped packets", model.dropped_packets, 2);
    expect_equal("late hits since the last written header", model.late_hits, 2);
    for (int word = 0; word < 16; word++)
      model.run_cycle(1);
    header = model.fifo_word[0];
    expect_equal("late count after the drops", header[13:10], 2);
    expect_equal("drop count after the drops", header[1:0], 2);
  endtask

  task automatic test_restarts();
    htf_model model;

    // A DELAY write discards the hits not yet entered and counts them late
    model = model_at(9, 2);
    model.judge(0, hit_word(0, 80, 8, 0));
    model.judge(1, hit_word(0, 80, 9, 0));
    model.judge(2, write_word(ADDRESS_DELAY, 0));
    run_periods(model, 1);
    expect_equal("delay below 1", model.delay, 1);
    expect_equal("discarded hits", model.late_hits, 2);
    expect_equal("nothing stored", model.stored_hits(), 0);
    model.judge(2, write_word(ADDRESS_DELAY, 31));
    run_periods(model, 1);
    expect_equal("delay above 27", model.delay, 27);

    // A time load numbers the next period
    model = model_at(9, 3);
    model.judge(3, write_word(ADDRESS_TIME_LOAD, 'h1f0 | 'h3000));
    run_periods(model, 1);
    expect_equal("loaded period", model.period, 'h1f0);

    // A geometry write clears the counters and suppresses four expiries
    model = model_at(9, 3);
    model.set_counter(2, 2, 2, 9);
    model.judge(0, write_word(ADDRESS_STEP, 1));
    run_periods(model, 1);
    expect_equal("cleared at the boundary", model.counter_value(2, 2, 2), 0);
    for (int period = 0; period < EXPIRY_PERIODS; period++) begin
      expect_equal("expiry suppressed", model.expiry_suppressed, 1);
      run_periods(model, 1);
    end
    expect_equal("expiry again", model.expiry_suppressed, 0);

    // The highest link wins in one cycle, a later cycle wins over an earlier one
    model = model_at(9, 3);
    model.schedule(2, write_word(ADDRESS_THRESHOLD + 1, 9), model.cycle);
    model.schedule(1, write_word(ADDRESS_THRESHOLD + 1, 7), model.cycle);
    model.schedule(0, write_word(ADDRESS_THRESHOLD + 2, 7), model.cycle + 1);
    model.schedule(3, write_word(ADDRESS_THRESHOLD + 2, 5), model.cycle);
    run_periods(model, 1);
    expect_equal("highest link", model.threshold[1], 9);
    expect_equal("later cycle", model.threshold[2], 7);
    expect_equal("ignored address", register_used('h40), 0);
  endtask

  initial begin
    test_votes();
    test_slopes();
    test_acceptance();
    test_update_groups();
    test_ties();
    test_packets();
    test_restarts();
    if (errors > 0)
      $fatal(1, "MODEL TESTS FAIL, %0d of %0d checks", errors, checks);
    $display("MODEL TESTS PASS, %0d checks", checks);
    $finish;
  end

endmodule
