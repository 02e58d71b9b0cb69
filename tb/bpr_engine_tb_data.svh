// ----------------------------------------------------------------------------
// bpr_engine_tb_data.svh
// Window, source and candidate stimulus
// ----------------------------------------------------------------------------

  // ---- sample patterns ------------------------------------------------------

  localparam int DATA_SMOOTH  = 0;
  localparam int DATA_BINARY  = 1;
  localparam int DATA_STRIPES = 2;
  localparam int DATA_CHECKER = 3;
  localparam int DATA_MAX     = 4;
  localparam int DATA_ZERO    = 5;
  localparam int DATA_PEAK    = 6;
  localparam int DATA_TROUGH  = 7;
  localparam int DATA_COPY    = 8;

  localparam int SOURCE_MATCH   = 0;
  localparam int SOURCE_EXACT   = 1;
  localparam int SOURCE_ZERO    = 2;
  localparam int SOURCE_MAX     = 3;
  localparam int SOURCE_INVERSE = 4;

  // Peak and trough patterns drive one filter output of the area at (pattern_row,
  // pattern_col), repeated every eight samples, to the extreme of its range.
  int pattern_filter;
  int pattern_phase_x [2];
  int pattern_phase_y [2];
  int pattern_row;
  int pattern_col;

  localparam int PATTERN_FILTER  = 0;
  localparam int PATTERN_PHASE_X = 1;
  localparam int PATTERN_PHASE_Y = 3;
  localparam int PATTERN_ROW     = 5;
  localparam int PATTERN_COL     = 6;

  int block_kind        [MAX_BLOCKS][2];
  int block_source_kind [MAX_BLOCKS];
  int block_pattern     [MAX_BLOCKS][7];
  int block_seed        [MAX_BLOCKS];
  bit block_made        [MAX_BLOCKS];

  function automatic int clip_sample(int value);
    return (value < 0) ? 0 : ((value > 1023) ? 1023 : value);
  endfunction

  function automatic int pattern_sample(int blk, int kind, int list, int r, int c);
    int tap_x;
    int tap_y;
    bit want_positive;
    tap_x = filter_tap(block_pattern[blk][PATTERN_FILTER], block_pattern[blk][PATTERN_PHASE_X + list],
                       (c - block_pattern[blk][PATTERN_COL] + 64) % 8);
    tap_y = filter_tap(block_pattern[blk][PATTERN_FILTER], block_pattern[blk][PATTERN_PHASE_Y + list],
                       (r - block_pattern[blk][PATTERN_ROW] + 64) % 8);
    want_positive = (kind == DATA_PEAK) ? (tap_y >= 0) : (tap_y < 0);
    if (want_positive)
      return (tap_x > 0) ? 1023 : 0;
    return (tap_x < 0) ? 1023 : 0;
  endfunction

  task automatic fill_window(input int blk, input int list, input int kind);
    int base;
    int slope_x;
    int slope_y;
    int noise;
    int value;
    base    = random_range(64, 900);
    slope_x = random_range(-7, 7);
    slope_y = random_range(-7, 7);
    noise   = random_range(1, 48);
    for (int r = 0; r < window_rows; r++)
      for (int c = 0; c < window_rows; c++) begin
        case (kind)
          DATA_SMOOTH:  value = clip_sample(base + slope_x * (c - 16) + slope_y * (r - 16) + random_below(noise));
          DATA_BINARY:  value = random_below(2) * 1023;
          DATA_STRIPES: value = ((c + list) % 2) * 1023;
          DATA_CHECKER: value = ((r + c + list) % 2) * 1023;
          DATA_MAX:     value = 1023;
          DATA_ZERO:    value = 0;
          DATA_PEAK,
          DATA_TROUGH:  value = pattern_sample(blk, kind, list, r, c);
          default:      value = block_window[blk][0][r][c];
        endcase
        block_window[blk][list][r][c] = value;
      end
  endtask

  task automatic fill_source(input int blk, input int kind);
    int noise;
    int value;
    noise = random_range(4, 40);
    for (int r = 0; r < block_rows; r++)
      for (int c = 0; c < block_rows; c++) begin
        case (kind)
          SOURCE_MATCH:   value = clip_sample(block_window[blk][0][r + 7][c + 7] + random_below(noise) - noise / 2);
          SOURCE_EXACT:   value = block_window[blk][0][r + 7][c + 7];
          SOURCE_ZERO:    value = 0;
          SOURCE_MAX:     value = 1023;
          default:        value = 1023 - block_window[blk][0][r + 7][c + 7];
        endcase
        block_source[blk][r][c] = value;
      end
  endtask

  // ---- blocks ---------------------------------------------------------------

  // A block takes the next generation of its buffer, as the top assigns it. Its
  // samples are made from its own seed when the drivers first need them.
  task automatic new_block(input int buffer, input int slot, input int kind0, input int kind1,
                           input int source_kind, output int blk);
    if (block_count == MAX_BLOCKS) begin
      fail("too many blocks for the bench");
      $finish;
    end
    blk                    = block_count;
    block_count++;
    block_buffer[blk]      = buffer;
    block_generation[blk]  = next_generation[buffer];
    next_generation[buffer] ^= 1;
    block_slot[blk]        = slot;
    block_pending[blk]     = 0;
    block_unread[blk]      = 0;
    block_fill_left[blk]   = 128;
    block_skew[blk]        = 0;
    block_rows_left[blk]   = 16;
    block_fill_delay[blk]  = -1;
    block_first[blk]       = -1;
    block_kind[blk]        = '{kind0, kind1};
    block_source_kind[blk] = source_kind;
    block_pattern[blk]     = '{pattern_filter, pattern_phase_x[0], pattern_phase_x[1], pattern_phase_y[0],
                               pattern_phase_y[1], pattern_row, pattern_col};
    block_seed[blk]        = random_below(1 << 30);
    block_made[blk]        = 1'b0;
  endtask

  task automatic make_block(input int blk);
    int unsigned saved_state;
    if (blk < 0 || block_made[blk])
      return;
    saved_state  = random_state;
    random_state = 32'(block_seed[blk]);
    for (int list = 0; list < window_lists; list++)
      fill_window(blk, list, block_kind[blk][list]);
    fill_source(blk, block_source_kind[blk]);
    random_state    = saved_state;
    block_made[blk] = 1'b1;
  endtask

  // Blocks at the heads of the driver queues.
  task automatic make_blocks();
    int wanted [3];
    wanted[0] = (fill_queue0.size() > 0)  ? fill_queue0[0].block          :
                (fill_queue1.size() > 0)  ? fill_queue1[0].block          : -1;
    wanted[1] = (source_queue.size() > 0) ? source_queue[0].block         : -1;
    wanted[2] = (desc_queue.size() > 0)   ? cand_block[desc_queue[0]]     : -1;
    for (int i = 0; i < queue_heads; i++)
      make_block(wanted[i]);
  endtask

  // Window words from the given area rows, wrapping round, even word first.
  task automatic queue_fill(input int blk, input int gap, input int first_row0, input int first_row1);
    fill_entry_t entry;
    for (int k = 0; k < window_words; k++) begin
      entry.block   = blk;
      entry.gap     = gap;
      entry.address = 2 * ((first_row0 + k / 2) % 32) + k % 2;
      fill_queue0.push_back(entry);
      entry.address = 2 * ((first_row1 + k / 2) % 32) + k % 2;
      fill_queue1.push_back(entry);
    end
  endtask

  task automatic queue_source(input int blk, input int gap);
    source_entry_t entry;
    for (int r = 0; r < block_rows; r++) begin
      entry.block      = blk;
      entry.row        = r;
      entry.gap        = (gap < 2) ? 2 : gap;
      source_queue.push_back(entry);
    end
  endtask

  // ---- candidates -----------------------------------------------------------

  task automatic new_candidate(input int blk, output int id);
    if (candidate_count == MAX_CANDIDATES) begin
      fail("too many candidates for the bench");
      $finish;
    end
    id = candidate_count;
    candidate_count++;
    cand_block[id]      = blk;
    cand_behind[id]     = 1'b0;
    cand_late[id]       = -1;
    cand_dropped[id]    = 1'b0;
    cand_sent[id]       = UNKNOWN;
    cand_start[id]      = UNKNOWN;
    cand_take[id]       = UNKNOWN;
    cand_first_read[id] = UNKNOWN;
    cand_last_read[id]  = UNKNOWN;
    cand_done_seen[id]  = UNKNOWN;
    cand_request[id]    = UNKNOWN;
    cand_words_seen[id] = UNKNOWN;
    if (block_first[blk] < 0)
      block_first[blk] = id;
  endtask

  // Random areas, phases, filter sets and weights for every candidate of the run.
  task automatic draw_candidates();
    for (int id = 0; id < candidate_limit; id++) begin
      for (int list = 0; list < window_lists; list++) begin
        cand_col[id][list]     = random_range(0, 9);
        cand_row[id][list]     = random_range(0, 9);
        cand_phase_x[id][list] = random_below(16);
        cand_phase_y[id][list] = random_below(16);
      end
      cand_filter[id] = random_below(4);
      for (int j = 0; j < weight_slots; j++)
        cand_weight[id][j] = random_range(-32, 31);
      cand_bank[id] = random_below(2);
    end
  endtask

  task automatic queue_candidate(input int id);
    block_pending[cand_block[id]]++;
    block_unread[cand_block[id]]++;
    desc_queue.push_back(id);
  endtask

  task automatic set_area(input int id, input int col0, input int row0, input int col1, input int row1);
    cand_col[id][0] = col0;
    cand_row[id][0] = row0;
    cand_col[id][1] = col1;
    cand_row[id][1] = row1;
  endtask

  task automatic set_phases(input int id, input int x0, input int y0, input int x1, input int y1);
    cand_phase_x[id][0] = x0;
    cand_phase_y[id][0] = y0;
    cand_phase_x[id][1] = x1;
    cand_phase_y[id][1] = y1;
  endtask

  // ---- bench state ----------------------------------------------------------

  task automatic initialise();
    draw_candidates();
    pattern_filter    = 0;
    pattern_phase_x   = '{0, 0};
    pattern_phase_y   = '{0, 0};
    pattern_row       = 4;
    pattern_col       = 4;
    block_count       = 0;
    candidate_count   = 0;
    next_generation   = '{0, 0};
    reset_request     = 1'b1;
    credit            = 1'b1;
    last_fill_cycle   = '{-10, -10};
    last_source_cycle = -10;
    cost_enabled      = 1'b1;
    cost_gap          = 0;
    cost_not_before   = 0;
    cost_next         = 0;
    cost_active       = -1;
    cost_received     = 0;
    done_next         = 0;
    measure_spacing   = 1'b0;
    junk_in_reset     = 1'b0;
    junk_id           = 0;
    pair_spacing_min  = 1000000;
    pair_spacing_max  = 0;
    last_done_seen    = UNKNOWN;
    ready_offset      = UNKNOWN;
    done_offset       = UNKNOWN;
    busy_rise         = UNKNOWN;
    busy_fall         = UNKNOWN;
    buffer_rise       = UNKNOWN;
    buffer_fall       = UNKNOWN;
    completion_offset = UNKNOWN;
    request_offset    = UNKNOWN;
    room_offset       = UNKNOWN;
    take_mode         = TAKE_UNKNOWN;
    write_offset      = UNKNOWN;
    passive_id        = -1;
    follow_mode       = FOLLOW_UNKNOWN;
    follow_offset     = UNKNOWN;
    follow_value      = 1'b0;
    cost_idle_known   = 1'b0;
    idle_cost_data    = '0;
    learning_words    = 1'b0;
    for (int i = 0; i < 16; i++)
      word_offset[i] = i;
    for (int i = 0; i < RING; i++) begin
      drv_rst_n[i]      = 1'b0;
      drv_desc_valid[i] = 1'b0;
      drv_desc_id[i]    = -1;
      for (int list = 0; list < 2; list++) begin
        drv_fill_valid[list][i] = 1'b0;
        drv_fill_block[list][i] = -1;
        drv_fill_addr[list][i]  = 0;
      end
      drv_cost_ready[i] = 1'b0;
      drv_cost_id[i]    = -1;
      obs_desc_ready[i] = 1'b0;
      obs_cost_valid[i] = 1'b0;
      obs_cost_data[i]  = '0;
      obs_done_valid[i] = 1'b0;
      obs_done_buf[i]   = 1'b0;
      obs_busy[i]       = 1'b0;
      obs_buf_busy[i]   = 2'b00;
      obs_unknown[i]    = 1'b0;
      obs_unknown_cost[i] = 1'b0;
      obs_unknown_done[i] = 1'b0;
    end
    clear_model();

    rst_n          = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    fill_l0_valid  = 1'b0;
    fill_l0_buf    = 1'b0;
    fill_l0_gen    = 1'b0;
    fill_l0_addr   = '0;
    fill_l0_data   = '0;
    fill_l1_valid  = 1'b0;
    fill_l1_buf    = 1'b0;
    fill_l1_gen    = 1'b0;
    fill_l1_addr   = '0;
    fill_l1_data   = '0;
    fill_src_valid = 1'b0;
    fill_src_slot  = '0;
    fill_src_row   = '0;
    fill_src_data  = '0;
    desc_valid     = 1'b0;
    desc_data      = '0;
    cost_ready     = 1'b0;
  endtask
