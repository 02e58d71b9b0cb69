// ----------------------------------------------------------------------------
// bpr_engine_tb_runs.svh
// Engine testbench runs
// ----------------------------------------------------------------------------

  // ---- common steps ---------------------------------------------------------

  function automatic bit drained();
    if (desc_queue.size() > 0 || fill_queue0.size() > 0 || fill_queue1.size() > 0 || source_queue.size() > 0)
      return 1'b0;
    if (cost_active >= 0 || cost_next < sent_order.size())
      return 1'b0;
    if (held_id >= 0 || run_id >= 0)
      return 1'b0;
    if (ready_queue.size() > 0 || done_queue.size() > 0 || request_queue.size() > 0)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (!drained()) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("work not finished within %0d cycles", limit));
        break;
      end
    end
    wait_cycles(LAG + 2);
  endtask

  task automatic wait_until_sent(input int id, input int limit);
    int start;
    start = cycle;
    while (cand_sent[id] == UNKNOWN) begin
      tick();
      if (cycle - start > limit) begin
        fail($sformatf("descriptor %0d not sent within %0d cycles", id, limit));
        break;
      end
    end
  endtask

  // One block with its window words, source rows and candidates.
  task automatic queue_block(input int blk, input int count, input int gap);
    int ids [$];
    int id;
    for (int i = 0; i < count; i++) begin
      new_candidate(blk, id);
      ids.push_back(id);
    end
    queue_fill(blk, gap, cand_row[ids[0]][0], cand_row[ids[0]][1]);
    queue_source(blk, 2);
    foreach (ids[i])
      queue_candidate(ids[i]);
  endtask

  function automatic int count_costs(int value);
    int total;
    total = 0;
    for (int id = 0; id < candidate_count; id++)
      if (!cand_dropped[id])
        for (int b = 0; b < 16; b++)
          for (int j = 0; j < 5; j++)
            if (cand_cost[id][b][j] == value)
              total++;
    return total;
  endfunction

  task automatic finish_run();
    int evaluated;
    wait_drained(20000);

    // nothing may move once the work is done
    wait_cycles(24);

    evaluated = 0;
    for (int id = 0; id < candidate_count; id++)
      if (!cand_dropped[id] && cand_words_seen[id] != UNKNOWN)
        evaluated++;
    $display("run %s: %0d candidates, %0d cost words compared, %0d cycles checked, %0d errors",
             test_name, evaluated, word_count, check_count, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---- offsets ----------------------------------------------------------------

  // Two candidates on one buffer, the first with an early cost request and the
  // second held behind it and requested late. A third reads behind a slow fill
  // of the other buffer. Its area column of 4 puts only its last read on the
  // odd word of the last row, so that this read waits for that word alone.
  task automatic calibrate();
    int blk;
    int first;
    int second;
    int third;
    new_block(1, 0, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
    new_candidate(blk, first);
    new_candidate(blk, second);
    cand_late[second] = 12;
    queue_fill(blk, 1, cand_row[first][0], cand_row[first][1]);
    queue_source(blk, 2);
    queue_candidate(first);
    queue_candidate(second);
    wait_drained(3000);

    new_block(0, 1, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
    new_candidate(blk, third);
    set_area(third, 4, 2, 4, 7);
    cand_behind[third]    = 1'b1;
    block_fill_delay[blk] = 3;
    passive_id            = third;
    queue_fill(blk, 8, 2, 7);
    queue_source(blk, 2);
    queue_candidate(third);
    wait_drained(3000);

    if (ready_offset == UNKNOWN || done_offset == UNKNOWN || busy_rise == UNKNOWN || busy_fall == UNKNOWN ||
        buffer_rise == UNKNOWN || buffer_fall == UNKNOWN || completion_offset == UNKNOWN ||
        request_offset == UNKNOWN || learning_words || write_offset == UNKNOWN || take_mode == TAKE_UNKNOWN) begin
      fail("engine timing could not be measured on the first candidates");
      $finish;
    end
    if (follow_mode == FOLLOW_UNKNOWN)
      follow_mode = FOLLOW_NONE;
    for (int i = 1; i < 16; i++)
      if (word_offset[i] <= word_offset[i - 1])
        fail("cost words out of order in time");
    $display("offsets: desc_ready %0d, done %0d, busy %0d/%0d, buf_busy %0d/%0d, write %0d, cost %0d after the last read",
             ready_offset, done_offset, busy_rise, busy_fall, buffer_rise, buffer_fall, write_offset, completion_offset);
  endtask

  // ---- basic ----------------------------------------------------------------

  task automatic run_basic();
    int blk;
    int id;
    int k;
    k = 0;
    for (int b = 0; b < 3; b++) begin
      new_block(b % 2, (b + 1) % 4, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      for (int i = 0; i < 3; i++) begin
        new_candidate(blk, id);
        set_phases(id, k % 16, (k + 5) % 16, (k + 10) % 16, (k + 15) % 16);
        cand_filter[id] = k % 4;
        if (i == 0)
          queue_fill(blk, 1, cand_row[id][0], cand_row[id][1]);
        queue_candidate(id);
        k++;
      end
      queue_source(blk, 2);
    end
    wait_drained(6000);
    $display("basic: %0d candidates over three blocks, every phase and filter set, costs and pulses checked", k);
  endtask

  // ---- back to back ---------------------------------------------------------

  task automatic run_back_to_back();
    int blk;
    measure_spacing  = 1'b1;
    last_done_seen   = UNKNOWN;
    for (int b = 0; b < 8; b++) begin
      new_block(b % 2, (b + 1) % 4, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      queue_block(blk, 4, 1);
    end
    wait_drained(12000);
    measure_spacing = 1'b0;

    $display("FIGURE engine_pair_cycles %0d", pair_spacing_max);
    if (pair_spacing_min != READS || pair_spacing_max != READS)
      fail($sformatf("candidates followed each other every %0d to %0d cycles, expected %0d (23*16/%0d)",
                     pair_spacing_min, pair_spacing_max, READS, SAMPLES));
    $display("back_to_back: 32 candidates in 8 blocks, done pulses every %0d to %0d cycles", pair_spacing_min, pair_spacing_max);
  endtask

  // ---- read behind fill -----------------------------------------------------

  // Each block's descriptors go out before its window words, which come every
  // other cycle while the buffer still holds the block two back.
  task automatic run_read_behind_fill();
    int blk;
    int first;
    int second;
    int rows [6];
    rows = '{0, 9, 4, 7, 2, 5};
    for (int b = 0; b < 6; b++) begin
      new_block(b % 2, (b + 2) % 4, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      new_candidate(blk, first);
      new_candidate(blk, second);
      set_area(first, (3 * b) % 10, rows[b], (7 * b + 2) % 10, rows[5 - b]);
      cand_behind[first]    = 1'b1;
      cand_behind[second]   = 1'b1;
      block_fill_delay[blk] = 1 + b % 3;
      queue_fill(blk, 2, cand_row[first][0], cand_row[first][1]);
      queue_source(blk, 2);
      queue_candidate(first);
      queue_candidate(second);
      if (b % 3 == 2)
        wait_drained(4000);
    end
    wait_drained(4000);

    // Segments ending on the last column of the even word read it, not the odd
    // word, which a slow fill leaves invalid for longer.
    for (int b = 0; b < 2; b++) begin
      new_block(b, 2 + b, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      new_candidate(blk, first);
      set_area(first, 2 + 4 * b, 3 * b, 6 - 4 * b, 5 - 3 * b);
      cand_behind[first]    = 1'b1;
      block_fill_delay[blk] = 2;
      queue_fill(blk, 6, cand_row[first][0], cand_row[first][1]);
      queue_source(blk, 2);
      queue_candidate(first);
      wait_drained(4000);
    end

    // List 1 words follow list 0 words by two cycles, so that each list's
    // macro is written in a cycle of its own while the reader waits.
    for (int b = 0; b < 2; b++) begin
      new_block(b, 2 + b, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      new_candidate(blk, first);
      new_candidate(blk, second);
      cand_behind[first]    = 1'b1;
      cand_behind[second]   = 1'b1;
      block_fill_delay[blk] = 1 + b;
      block_skew[blk]       = 2;
      queue_fill(blk, 4, cand_row[first][0], cand_row[first][1]);
      queue_source(blk, 2);
      queue_candidate(first);
      queue_candidate(second);
    end
    wait_drained(4000);

    // Rows that come at the walk's own pace, one row every SEGMENTS cycles,
    // keep fill writes landing on the reads up to the last one, so that fill
    // writes hold the last read of a candidate or the read before it.
    for (int b = 0; b < 2; b++) begin
      new_block(b, b, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      new_candidate(blk, first);
      set_area(first, 9 - 6 * b, 2 + 5 * b, 3 + 6 * b, 8 - 5 * b);
      cand_behind[first]    = 1'b1;
      block_fill_delay[blk] = 1;
      queue_fill(blk, (SEGMENTS > 4) ? SEGMENTS / 2 : 2, cand_row[first][0], cand_row[first][1]);
      queue_source(blk, 2);
      queue_candidate(first);
      wait_drained(4000);
    end
    $display("read_behind_fill: 20 candidates reading behind their fill, 12 over a stale generation, 4 with list 1 words apart, 2 with fill writes up to the last read");
  endtask

  // ---- extremes -------------------------------------------------------------

  task automatic run_extremes();
    int blk;
    int id;
    int other;
    int kinds0  [6];
    int kinds1  [6];
    int weights [5];
    int phases  [4];
    int step;
    int zero_costs;
    int full_costs;
    kinds0  = '{DATA_PEAK, DATA_TROUGH, DATA_BINARY, DATA_STRIPES, DATA_CHECKER, DATA_MAX};
    kinds1  = '{DATA_TROUGH, DATA_PEAK, DATA_CHECKER, DATA_MAX, DATA_BINARY, DATA_ZERO};
    weights = '{-32, 31, 0, 16, -1};

    // every phase of every filter set, in both directions, on full-scale samples
    for (int i = 0; i < 16; i++) begin
      pattern_filter = i % 4;
      pattern_row    = 4;
      pattern_col    = 4;
      step           = 2 * (i / 4);
      for (int list = 0; list < 2; list++) begin
        pattern_phase_x[list] = (step + list) % 16;
        pattern_phase_y[list] = (step + 3 + 5 * list) % 16;
      end
      new_block(i % 2, i % 4, kinds0[i % 6], kinds1[i % 6], (i % 3 == 0) ? SOURCE_ZERO : SOURCE_INVERSE, blk);
      for (int n = 0; n < 2; n++) begin
        new_candidate(blk, id);
        cand_filter[id] = i % 4;
        phases = '{(step + 8 * n) % 16, (step + 3 + 8 * n) % 16, (step + 1 + 8 * n) % 16, (step + 8 + 8 * n) % 16};
        set_phases(id, phases[0], phases[1], phases[2], phases[3]);
        if (n == 0)
          set_area(id, 4, 4, 4, 4);
        for (int j = 0; j < 5; j++)
          cand_weight[id][j] = weights[(j + i + n) % 5];
        if (n == 0)
          queue_fill(blk, 1, cand_row[id][0], cand_row[id][1]);
        queue_candidate(id);
      end
      queue_source(blk, 2);
    end

    // identical lists at integer positions with the exact source give zero cost
    new_block(0, 0, DATA_SMOOTH, DATA_COPY, SOURCE_EXACT, blk);
    new_candidate(blk, id);
    set_area(id, 4, 4, 4, 4);
    set_phases(id, 0, 0, 0, 0);
    queue_fill(blk, 1, 4, 4);
    queue_candidate(id);
    new_candidate(blk, other);
    set_area(other, 4, 4, 4, 4);
    set_phases(other, 0, 0, 0, 0);
    cand_filter[other] = 3;
    cand_weight[other] = '{-32, 31, 0, 16, 5};
    queue_candidate(other);
    queue_source(blk, 2);

    // full-scale windows against the opposite source saturate every cost
    new_block(1, 1, DATA_MAX, DATA_MAX, SOURCE_ZERO, blk);
    new_candidate(blk, id);
    cand_weight[id] = '{-32, 31, 0, 16, 8};
    queue_fill(blk, 1, cand_row[id][0], cand_row[id][1]);
    queue_candidate(id);
    new_candidate(blk, other);
    queue_candidate(other);
    queue_source(blk, 2);

    new_block(0, 2, DATA_ZERO, DATA_ZERO, SOURCE_MAX, blk);
    new_candidate(blk, id);
    cand_weight[id] = '{-32, 31, 0, 16, -16};
    queue_fill(blk, 1, cand_row[id][0], cand_row[id][1]);
    queue_candidate(id);
    queue_source(blk, 2);

    wait_drained(12000);

    zero_costs = count_costs(0);
    full_costs = count_costs(4095);
    $display("extremes: full-scale samples at every phase and filter set, %0d zero and %0d saturated costs",
             zero_costs, full_costs);
    if (zero_costs < 80 || full_costs < 160)
      fail("extreme stimulus did not reach zero and saturated costs");
  endtask

  // ---- source fill ----------------------------------------------------------

  // Rows of later blocks go into other slots, at several spacings and both
  // cycle parities, while the first block's candidates run.
  task automatic run_source_fill();
    int running;
    int blk;
    int id;
    int gaps [5];
    gaps = '{2, 3, 5, 2, 4};
    new_block(0, 0, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, running);
    for (int i = 0; i < 3; i++) begin
      new_candidate(running, id);
      if (i == 0)
        queue_fill(running, 1, cand_row[id][0], cand_row[id][1]);
      queue_candidate(id);
    end
    queue_source(running, 2);

    for (int b = 0; b < 5; b++) begin
      new_block((b + 1) % 2, (b + 1) % 4, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      block_first[blk]      = block_first[running];
      block_fill_delay[blk] = 6 + b;
      for (int i = 0; i < 2; i++) begin
        new_candidate(blk, id);
        if (i == 0)
          queue_fill(blk, 1, cand_row[id][0], cand_row[id][1]);
        queue_candidate(id);
      end
      queue_source(blk, gaps[b]);
    end
    wait_drained(8000);
    $display("source_fill: 80 source rows written into free slots at spacings of 2 to 5 cycles while candidates ran");
  endtask

  // ---- cost back-pressure ---------------------------------------------------

  task automatic run_cost_backpressure();
    int blk;
    int first_id;
    int done_base;
    int started;
    int start;
    first_id     = candidate_count;
    done_base    = done_next;
    cost_enabled = 1'b0;
    for (int b = 0; b < 3; b++) begin
      new_block(b % 2, (b + 1) % 4, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      queue_block(blk, 4, 1);
    end

    // eight candidates fill the cost buffer and the ninth must wait
    start = cycle;
    while (done_next < done_base + COST_DEPTH) begin
      tick();
      if (cycle - start > 4000) begin
        fail("eight candidates did not complete");
        break;
      end
    end
    wait_cycles(200);
    started = 0;
    for (int id = first_id; id < candidate_count; id++)
      if (cand_start[id] != UNKNOWN)
        started++;
    if (started != COST_DEPTH)
      fail($sformatf("%0d candidates started with no cost request, expected %0d", started, COST_DEPTH));
    if (busy !== 1'b1)
      fail("busy low while a descriptor is held");

    // one request at a time, each making room for one more candidate
    cost_gap     = 120;
    cost_enabled = 1'b1;
    while (done_next < done_base + 12) begin
      tick();
      if (cycle - start > 8000) begin
        fail("held candidates never started");
        break;
      end
    end
    cost_gap = 0;
    wait_drained(4000);
    $display("cost_backpressure: 12 candidates, the 9th to 12th started only as cost words left, %0d cycles after the 16th word",
             room_offset);
  endtask

  // ---- reset mid-candidate --------------------------------------------------

  task automatic run_reset_mid();
    int offsets [24];
    int lengths [24];
    int blk;
    int first;
    int second;
    int after;
    int start;
    int buffer;
    int lagging;
    int rows [2];
    offsets = '{-30, -3, 0, 1, 2, 9, 40, 45, 46, 47, 48, 49, 63, 65, 79, 81,
                READS - 6, READS - 1, READS, READS + 2, READS + 5, READS + 9, READS + 14, READS + 24};
    lengths = '{2, 1, 1, 1, 3, 5, 1, 1, 1, 1, 1, 1, 1, 2, 1, 1, 1, 1, 4, 2, 1, 1, 1, 1};

    // Each dropped block is the first on its buffer since the last reset, so
    // that its words carry generation 0, as do the new block's.
    for (int i = 0; i < 24; i++) begin
      buffer = i % 2;
      new_block(buffer, 0, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      new_candidate(blk, first);
      new_candidate(blk, second);
      queue_fill(blk, 1, cand_row[first][0], cand_row[first][1]);
      queue_source(blk, 2);
      queue_candidate(first);
      queue_candidate(second);

      // assert rst_n relative to the first candidate's first read
      start = cycle;
      if (offsets[i] < 0)
        wait_cycles(-offsets[i]);
      else begin
        wait_until_sent(first, 2000);
        while (cycle < cand_sent[first] + 1 + offsets[i])
          tick();
      end
      // The next block takes generation 0 again, and the buffer still holds
      // generation 0 words of the dropped block.
      new_block(buffer, 0, DATA_SMOOTH, DATA_SMOOTH, SOURCE_MATCH, blk);
      block_generation[blk] = 0;
      new_candidate(blk, after);
      cand_behind[after]    = 1'b1;
      block_fill_delay[blk] = 1;
      junk_id               = after;
      junk_in_reset         = (i % 3 != 1);
      reset_engine(lengths[i], blk);
      junk_in_reset         = 1'b0;
      if (i % 2 == 1)
        wait_cycles(12);

      // In two blocks of three, one list's fill starts below the area and
      // reaches the area's rows 18 words late. A read that went ahead on that
      // list would take the dropped block's words, which rst_n invalidates.
      rows    = '{cand_row[after][0], cand_row[after][1]};
      lagging = (i % 3 == 2) ? -1 : (i / 2) % 2;
      if (lagging >= 0)
        rows[lagging] = (rows[lagging] + area_rows) % window_rows;
      queue_fill(blk, 2, rows[0], rows[1]);
      queue_source(blk, 2);
      queue_candidate(after);
      if (i % 2 == 0) begin
        wait_cycles(2);
        if (cand_sent[after] != cycle)
          fail("descriptor not sent in the first cycle after reset");
      end
      wait_drained(3000);
    end
    $display("reset_mid: rst_n at 24 points of a candidate for 1 to 5 cycles, new work in the first cycle after reset, 16 with one list's fill behind");
  endtask
