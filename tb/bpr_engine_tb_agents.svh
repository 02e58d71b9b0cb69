// ----------------------------------------------------------------------------
// bpr_engine_tb_agents.svh
// Engine input drivers acting as the top
// ----------------------------------------------------------------------------

  // ---- queues ---------------------------------------------------------------

  typedef struct packed {
    int block;
    int address;
    int gap;
  } fill_entry_t;

  typedef struct packed {
    int block;
    int row;
    int gap;
  } source_entry_t;

  fill_entry_t   fill_queue0  [$];
  fill_entry_t   fill_queue1  [$];
  source_entry_t source_queue [$];
  int            desc_queue   [$];
  int            sent_order   [$];

  // ---- agent state ----------------------------------------------------------

  bit reset_request;
  bit credit;
  int last_fill_cycle [2];
  int last_source_cycle;
  bit cost_enabled;
  int cost_gap;
  int cost_not_before;
  int cost_next;
  int cost_active;
  int cost_received;
  int done_next;
  int pair_spacing_min;
  int pair_spacing_max;
  int last_done_seen;
  bit measure_spacing;
  bit junk_in_reset;
  int junk_id;

  function automatic bit reset_low(int at);
    if (at < 0)
      return 1'b1;
    return !drv_rst_n[at % RING];
  endfunction

  // ---- gates ----------------------------------------------------------------

  // An older block on the same buffer must have finished every read.
  function automatic bit buffer_free_for(int blk);
    for (int older = 0; older < blk; older++)
      if (block_buffer[older] == block_buffer[blk] && block_pending[older] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // An older block on the same source slot must have all its costs out.
  function automatic bit slot_free_for(int blk);
    for (int older = 0; older < blk; older++)
      if (block_slot[older] == block_slot[blk] && block_unread[older] > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit buffer_may_be_read(int buffer);
    foreach (sent_order[i])
      if (block_buffer[cand_block[sent_order[i]]] == buffer && cand_done_seen[sent_order[i]] == UNKNOWN)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit descriptor_allowed(int id, int at);
    int blk;
    blk = cand_block[id];
    if (!buffer_free_for(blk))
      return 1'b0;
    if (!cand_behind[id] && (block_fill_left[blk] > 0 || block_rows_left[blk] > 0))
      return 1'b0;
    return 1'b1;
  endfunction

  // A block filled behind its first descriptor waits for it, plus a delay.
  function automatic bit fill_may_start(int blk, int at, int delay);
    if (block_fill_delay[blk] < 0)
      return 1'b1;
    return block_first[blk] >= 0 && cand_sent[block_first[blk]] != UNKNOWN && at >= cand_sent[block_first[blk]] + delay;
  endfunction

  function automatic bit request_allowed(int id, int at);
    if (at < cost_not_before)
      return 1'b0;
    if (cand_late[id] < 0)
      return 1'b1;
    if (cand_done_seen[id] == UNKNOWN || completion_offset == UNKNOWN)
      return 1'b0;
    return at >= cand_done_seen[id] + completion_offset + cand_late[id];
  endfunction

  // ---- window words of one list ---------------------------------------------

  task automatic drive_fill(input int at, input int list);
    fill_entry_t fill;
    int          slot;
    int          gap;
    int          delay;
    slot = at % RING;
    if ((list == 0) ? (fill_queue0.size() == 0) : (fill_queue1.size() == 0))
      return;
    fill  = (list == 0) ? fill_queue0[0] : fill_queue1[0];
    gap   = fill.gap;
    delay = block_fill_delay[fill.block] + ((list == 1) ? block_skew[fill.block] : 0);
    if (buffer_may_be_read(block_buffer[fill.block]) && gap < 2)
      gap = 2;
    if (at - last_fill_cycle[list] < gap || !buffer_free_for(fill.block) || !fill_may_start(fill.block, at, delay))
      return;

    if (list == 0)
      void'(fill_queue0.pop_front());
    else
      void'(fill_queue1.pop_front());
    last_fill_cycle[list]      = at;
    block_fill_left[fill.block]--;
    drv_fill_valid[list][slot] = 1'b1;
    drv_fill_block[list][slot] = fill.block;
    drv_fill_addr[list][slot]  = fill.address;
    if (list == 0) begin
      fill_l0_valid <= 1'b1;
      fill_l0_buf   <= block_buffer[fill.block][0];
      fill_l0_gen   <= block_generation[fill.block][0];
      fill_l0_addr  <= fill.address[5:0];
      fill_l0_data  <= window_data(fill.block, 0, fill.address);
    end
    else begin
      fill_l1_valid <= 1'b1;
      fill_l1_buf   <= block_buffer[fill.block][0];
      fill_l1_gen   <= block_generation[fill.block][0];
      fill_l1_addr  <= fill.address[5:0];
      fill_l1_data  <= window_data(fill.block, 1, fill.address);
    end
  endtask

  // ---- inputs while the engine is in reset ----------------------------------

  // Every port offers a transfer while rst_n is low and in the cycle after it
  // rises. None may complete: the window words aim at the first read of the
  // candidate that follows the reset, with its generation.
  task automatic drive_junk(input int at);
    int blk;
    blk             = cand_block[junk_id];
    desc_valid     <= 1'b1;
    desc_data      <= descriptor_word(junk_id);
    cost_ready     <= 1'b1;
    fill_l0_valid  <= 1'b1;
    fill_l0_buf    <= block_buffer[blk][0];
    fill_l0_gen    <= block_generation[blk][0];
    fill_l0_addr   <= 6'(read_address(junk_id, 0, 0));
    fill_l0_data   <= '1;
    fill_l1_valid  <= 1'b1;
    fill_l1_buf    <= block_buffer[blk][0];
    fill_l1_gen    <= block_generation[blk][0];
    fill_l1_addr   <= 6'(read_address(junk_id, 1, 0));
    fill_l1_data   <= '1;
    fill_src_valid <= 1'b1;
    fill_src_slot  <= block_slot[blk][1:0];
    fill_src_row   <= 4'(at);
    fill_src_data  <= '1;
  endtask

  // ---- drive one cycle ------------------------------------------------------

  task automatic drive_inputs(input int at);
    bit            open;
    int            slot;
    int            id;
    source_entry_t row;

    slot = at % RING;
    drv_rst_n[slot]      = !reset_request;
    drv_desc_valid[slot] = 1'b0;
    drv_desc_id[slot]    = -1;
    for (int list = 0; list < 2; list++) begin
      drv_fill_valid[list][slot] = 1'b0;
      drv_fill_block[list][slot] = -1;
      drv_fill_addr[list][slot]  = 0;
    end
    drv_cost_ready[slot] = 1'b0;
    drv_cost_id[slot]    = -1;

    rst_n          <= !reset_request;
    desc_valid     <= 1'b0;
    cost_ready     <= 1'b0;
    fill_l0_valid  <= 1'b0;
    fill_l1_valid  <= 1'b0;
    fill_src_valid <= 1'b0;

    // ports open from the first cycle with the engine out of reset
    open = !reset_low(at) && !reset_low(at - 1);
    if (!open) begin
      if (junk_in_reset)
        drive_junk(at);
      return;
    end
    make_blocks();

    // descriptor under the credit
    if (credit && desc_queue.size() > 0) begin
      id = desc_queue[0];
      if (descriptor_allowed(id, at)) begin
        void'(desc_queue.pop_front());
        compute_costs(id);
        credit               = 1'b0;
        cand_sent[id]        = at;
        sent_order.push_back(id);
        drv_desc_valid[slot] = 1'b1;
        drv_desc_id[slot]    = id;
        desc_valid          <= 1'b1;
        desc_data           <= descriptor_word(id);
        if (verbose)
          $display("send %0d at %0d: buffer %0d generation %0d area %0d,%0d %0d,%0d", id, at, block_buffer[cand_block[id]],
                   block_generation[cand_block[id]], cand_col[id][0], cand_row[id][0], cand_col[id][1], cand_row[id][1]);
      end
    end

    // window words, every other cycle while the buffer may be read
    for (int list = 0; list < 2; list++)
      drive_fill(at, list);

    // source rows, never closer than every other cycle
    if (source_queue.size() > 0) begin
      row = source_queue[0];
      if (at - last_source_cycle >= row.gap && slot_free_for(row.block) &&
          fill_may_start(row.block, at, block_fill_delay[row.block])) begin
        void'(source_queue.pop_front());
        last_source_cycle = at;
        block_rows_left[row.block]--;
        fill_src_valid <= 1'b1;
        fill_src_slot  <= block_slot[row.block][1:0];
        fill_src_row   <= row.row[3:0];
        fill_src_data  <= source_data(row.block, row.row);
      end
    end

    // cost request for the next candidate in engine order
    if (cost_enabled && cost_active < 0 && cost_next < sent_order.size()) begin
      id = sent_order[cost_next];
      if (request_allowed(id, at)) begin
        cost_next++;
        cost_active          = id;
        cost_received        = 0;
        cand_request[id]     = at;
        drv_cost_ready[slot] = 1'b1;
        drv_cost_id[slot]    = id;
        cost_ready          <= 1'b1;
      end
    end
  endtask

  // ---- react to outputs as the top does -------------------------------------

  task automatic track_outputs(input int at);
    int id;
    if (reset_low(at) || reset_low(at - 1) || reset_low(at - 2))
      return;

    if (desc_ready === 1'b1)
      credit = 1'b1;

    if (done_valid === 1'b1) begin
      while (done_next < sent_order.size() && cand_dropped[sent_order[done_next]])
        done_next++;
      if (done_next < sent_order.size()) begin
        id = sent_order[done_next];
        done_next++;
        cand_done_seen[id] = at;
        block_pending[cand_block[id]]--;
        if (measure_spacing && last_done_seen != UNKNOWN) begin
          if (at - last_done_seen < pair_spacing_min)
            pair_spacing_min = at - last_done_seen;
          if (at - last_done_seen > pair_spacing_max)
            pair_spacing_max = at - last_done_seen;
        end
        last_done_seen = at;
      end
    end

    if (cost_valid === 1'b1 && cost_active >= 0) begin
      cost_received++;
      if (cost_received == 16) begin
        cand_words_seen[cost_active] = at;
        block_unread[cand_block[cost_active]]--;
        cost_active     = -1;
        cost_not_before = at + 1 + cost_gap;
      end
    end
  endtask

  // ---- reset ----------------------------------------------------------------

  // Drops every queued and sent candidate, as the top does on rst_n. Blocks
  // from first_kept on are made ready for after the reset.
  task automatic drop_work(input int first_kept);
    foreach (sent_order[i])
      if (cand_words_seen[sent_order[i]] == UNKNOWN)
        cand_dropped[sent_order[i]] = 1'b1;
    foreach (desc_queue[i])
      cand_dropped[desc_queue[i]] = 1'b1;
    for (int blk = 0; blk < first_kept; blk++) begin
      block_pending[blk]   = 0;
      block_unread[blk]    = 0;
      block_fill_left[blk] = 0;
      block_rows_left[blk] = 0;
    end
    fill_queue0.delete();
    fill_queue1.delete();
    source_queue.delete();
    desc_queue.delete();
    sent_order.delete();
    credit            = 1'b1;
    cost_next         = 0;
    cost_active       = -1;
    cost_received     = 0;
    cost_not_before   = 0;
    done_next         = 0;
    next_generation   = '{0, 0};
    for (int blk = first_kept; blk < block_count; blk++)
      next_generation[block_buffer[blk]] = !block_generation[blk][0];
  endtask

  task automatic reset_engine(input int length, input int first_kept);
    reset_request = 1'b1;
    wait_cycles(length);
    drop_work(first_kept);
    reset_request = 1'b0;
  endtask

  // The first reset also raises scan_en for two cycles, which opens every
  // clock gate. Registers that this fills with stray values must be written
  // again before they are used. Outputs are checked from two cycles after
  // scan_en falls, because a netlist with scan chains shifts its registers,
  // reset flop included, while scan_en is high.
  task automatic power_up();
    reset_request = 1'b1;
    wait_cycles(2);
    scan_en <= 1'b1;
    wait_cycles(2);
    scan_en <= 1'b0;
    check_from = cycle + 2;
    wait_cycles(4);
    drop_work(0);
    reset_request = 1'b0;
  endtask
