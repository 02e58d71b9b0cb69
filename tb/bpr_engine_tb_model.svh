// ----------------------------------------------------------------------------
// bpr_engine_tb_model.svh
// Cycle model of the sequencer and output checks
// ----------------------------------------------------------------------------

  // ---- observed outputs by cycle --------------------------------------------

  bit          obs_desc_ready [RING];
  bit          obs_cost_valid [RING];
  logic [63:0] obs_cost_data  [RING];
  bit          obs_done_valid [RING];
  bit          obs_done_buf   [RING];
  bit          obs_busy       [RING];
  bit [1:0]    obs_buf_busy   [RING];
  bit          obs_unknown    [RING];
  bit          obs_unknown_cost [RING];
  bit          obs_unknown_done [RING];

  task automatic record_outputs(input int at);
    int slot;
    slot = at % RING;
    obs_desc_ready[slot] = (desc_ready === 1'b1);
    obs_cost_valid[slot] = (cost_valid === 1'b1);
    obs_cost_data[slot]  = cost_data;
    obs_done_valid[slot] = (done_valid === 1'b1);
    obs_done_buf[slot]   = (done_buf === 1'b1);
    obs_busy[slot]       = (busy === 1'b1);
    obs_buf_busy[slot]   = {buf_busy[1] === 1'b1, buf_busy[0] === 1'b1};
    obs_unknown[slot]      = $isunknown({desc_ready, cost_valid, done_valid, busy, buf_busy});
    obs_unknown_cost[slot] = $isunknown(cost_data);
    obs_unknown_done[slot] = $isunknown(done_buf);
    if (verbose)
      $display("cycle %0d: rst_n %b desc %b fill %b%b %0d/%0d src %b cost_ready %b | desc_ready %b done %b/%b busy %b/%b cost %b %h",
               at, rst_n, desc_valid, fill_l0_valid, fill_l1_valid, fill_l0_addr, fill_l1_addr, fill_src_valid,
               cost_ready, desc_ready, done_valid, done_buf, busy, buf_busy, cost_valid, cost_data);
  endtask

  // ---- offsets learned once per run -----------------------------------------

  // The specification fixes the order of the engine's events: a first read two
  // cycles after the descriptor, a read that waits for its words and for a fill
  // write on its macro, and no gap between candidates. It leaves open how many
  // register stages lie between these events and the ports, and whether the
  // take that desc_ready reports comes at the start or once the first words
  // are valid. These are measured on the first candidates of every run and
  // then held exactly.
  localparam int TAKE_UNKNOWN    = 0;
  localparam int TAKE_AT_START   = 1;
  localparam int TAKE_AT_READ    = 2;
  localparam int TAKE_AT_VALID   = 3;
  localparam int TAKE_AT_EITHER  = 4;

  int ready_offset;
  int done_offset;
  int busy_rise;
  int busy_fall;
  int buffer_rise;
  int buffer_fall;
  int completion_offset;
  int request_offset;
  int word_offset [16];
  int room_offset;
  int take_mode;
  int write_offset;
  int passive_id;

  // done_buf outside its pulse either holds, or follows the buffer of the
  // candidate last taken, a fixed number of cycles later.
  localparam int FOLLOW_UNKNOWN  = 0;
  localparam int FOLLOW_NONE     = 1;
  localparam int FOLLOW_TAKE     = 2;

  int follow_mode;
  int follow_offset;
  bit follow_value;
  int take_events [$];

  // ---- model state ----------------------------------------------------------

  bit          word_valid      [2][2][64];
  bit          word_generation [2][2][64];
  int          word_driven     [2][2][64];
  int          landing_block   [2];
  int          landing_address [2];
  int          held_id;
  int          held_ready;
  int          run_id;
  int          run_read;
  int          started_ids   [$];
  int          ready_queue   [$];
  int          done_queue    [$];
  int          request_queue [$];
  int          active_ids    [$];
  int          words_checked;
  bit          learning_words;
  bit          cost_seen;
  bit          cost_idle_known;
  logic [63:0] idle_cost_data;
  bit          done_seen;
  bit          follow_armed;

  task automatic clear_model();
    for (int list = 0; list < 2; list++)
      for (int buffer = 0; buffer < 2; buffer++)
        for (int address = 0; address < window_words; address++) begin
          word_valid[list][buffer][address]      = 1'b0;
          word_generation[list][buffer][address] = 1'b0;
          word_driven[list][buffer][address]     = 0;
        end
    held_id       = -1;
    held_ready    = 0;
    run_id        = -1;
    run_read      = 0;
    words_checked = 0;
    cost_seen     = 1'b0;
    done_seen     = 1'b0;
    follow_armed  = 1'b0;
    started_ids.delete();
    ready_queue.delete();
    done_queue.delete();
    request_queue.delete();
    active_ids.delete();
    take_events.delete();
  endtask

  // ---- room in the cost buffer ----------------------------------------------

  // Returns 1 for room, 0 for none, 2 when it depends on the unknown offset.
  function automatic int cost_room(int at);
    int occupied;
    int uncertain;
    int seen;
    occupied  = 0;
    uncertain = 0;
    foreach (started_ids[i]) begin
      seen = cand_words_seen[started_ids[i]];
      if (seen == UNKNOWN)
        occupied++;
      else if (room_offset != UNKNOWN) begin
        if (seen + room_offset > at)
          occupied++;
      end
      else if (seen - 6 > at)
        occupied++;
      else if (seen + 6 > at)
        uncertain++;
    end
    if (occupied >= COST_DEPTH)
      return 0;
    if (occupied + uncertain < COST_DEPTH)
      return 1;
    return 2;
  endfunction

  function automatic int latest_words_seen();
    int latest;
    latest = UNKNOWN;
    foreach (started_ids[i])
      if (cand_words_seen[started_ids[i]] > latest)
        latest = cand_words_seen[started_ids[i]];
    return latest;
  endfunction

  // ---- predict one cycle ----------------------------------------------------

  function automatic bit macro_written(int buffer);
    for (int list = 0; list < 2; list++)
      if (landing_block[list] >= 0 && block_buffer[landing_block[list]] == buffer)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take and read of the candidate in the sequencer. For the passive candidate
  // that measures the write latency, the take and the last read are taken from
  // the ports instead.
  task automatic sequence_reads(input int at);
    int  id;
    int  blk;
    int  buffer;
    int  address;
    int  needed;
    bit  can_read;

    id     = run_id;
    blk    = cand_block[id];
    buffer = block_buffer[blk];

    if (id == passive_id) begin
      if (cand_take[id] == UNKNOWN && obs_desc_ready[(at + ready_offset) % RING]) begin
        cand_take[id] = at;
        take_events.push_back(id);
      end
      if (obs_done_valid[(at + done_offset) % RING]) begin
        needed = 0;
        for (int list = 0; list < window_lists; list++) begin
          address = read_address(id, list, READS - 1);
          if (word_driven[list][buffer][address] > needed)
            needed = word_driven[list][buffer][address];
        end
        write_offset = at - 1 - needed;
        $display("learned: a window word is written %0d cycles after its fill port cycle", write_offset);
        if (write_offset < 1 || write_offset > 2)
          fail($sformatf("window word written %0d cycles after the fill port, the budget allows 1 or 2", write_offset));

        // the take is at the start, when the first words land, or at the first read
        needed = 0;
        for (int list = 0; list < window_lists; list++) begin
          address = read_address(id, list, 0);
          if (word_driven[list][buffer][address] > needed)
            needed = word_driven[list][buffer][address];
        end
        if (cand_take[id] == cand_start[id])
          take_mode = TAKE_AT_START;
        else if (cand_take[id] == needed + write_offset + 1)
          take_mode = TAKE_AT_EITHER;
        else
          fail($sformatf("desc_ready at cycle %0d for a candidate whose first words land at %0d",
                         cand_take[id] + ready_offset, needed + write_offset));
        if (take_mode == TAKE_AT_START)
          $display("learned: desc_ready follows the start of a candidate waiting for its words");
        else
          $display("learned: desc_ready follows the first words becoming valid");
        cand_last_read[id] = at;
        done_queue.push_back(id);
        run_id     = -1;
        passive_id = -1;
      end
      return;
    end

    // A take waits for the first words to be valid. Whether it also waits for
    // a fill write to leave the macro is learned the first time it matters.
    if (cand_take[id] == UNKNOWN && (take_mode == TAKE_AT_VALID || take_mode == TAKE_AT_EITHER)) begin
      can_read = 1'b1;
      for (int list = 0; list < window_lists; list++) begin
        address = read_address(id, list, 0);
        if (!word_valid[list][buffer][address] || word_generation[list][buffer][address] != block_generation[blk][0])
          can_read = 1'b0;
      end
      if (can_read && take_mode == TAKE_AT_EITHER && macro_written(buffer)) begin
        take_mode = obs_desc_ready[(at + ready_offset) % RING] ? TAKE_AT_VALID : TAKE_AT_READ;
        if (take_mode == TAKE_AT_VALID)
          $display("learned: desc_ready does not wait for a fill write to leave the window macro");
        else
          $display("learned: desc_ready waits for a fill write to leave the window macro");
      end
      if (can_read && take_mode == TAKE_AT_VALID) begin
        cand_take[id] = at;
        take_events.push_back(id);
      end
    end

    can_read = 1'b1;
    for (int list = 0; list < window_lists; list++) begin
      address = read_address(id, list, run_read);
      if (!word_valid[list][buffer][address] || word_generation[list][buffer][address] != block_generation[blk][0])
        can_read = 1'b0;
    end
    if (macro_written(buffer))
      can_read = 1'b0;

    if (can_read) begin
      if (run_read == 0) begin
        cand_first_read[id] = at;
        if (cand_take[id] == UNKNOWN) begin
          cand_take[id] = at;
          take_events.push_back(id);
        end
      end
      run_read++;
      if (run_read == READS) begin
        cand_last_read[id] = at;
        done_queue.push_back(id);
        run_id = -1;
      end
    end
  endtask

  task automatic predict(input int at);
    int  slot;
    int  id;
    int  room;
    int  landing;

    slot = at % RING;

    // the engine is in reset while its registered rst_n is low
    if (reset_low(at) || reset_low(at - 1)) begin
      clear_model();
      return;
    end

    // window words landing in this cycle
    landing = at - ((write_offset == UNKNOWN) ? 1 : write_offset);
    for (int list = 0; list < 2; list++) begin
      landing_block[list]   = -1;
      landing_address[list] = 0;
      if (drv_fill_valid[list][landing % RING] && !reset_low(landing)) begin
        landing_block[list]   = drv_fill_block[list][landing % RING];
        landing_address[list] = drv_fill_addr[list][landing % RING];
      end
    end
    for (int list = 0; list < 2; list++)
      if (drv_fill_valid[list][slot])
        word_driven[list][block_buffer[drv_fill_block[list][slot]]][drv_fill_addr[list][slot]] = at;

    // start the held descriptor
    if (run_id < 0 && held_id >= 0 && at >= held_ready) begin
      room = cost_room(at);
      if (room == 2) begin
        if (ready_offset != UNKNOWN && obs_desc_ready[(at + ready_offset) % RING]) begin
          room_offset = at - latest_words_seen();
          $display("learned: a candidate starts %0d cycles after the 16th cost word that made room", room_offset);
          if (room_offset < -4 || room_offset > 6)
            fail($sformatf("start %0d cycles after room was made", room_offset));
          room = 1;
        end
        else
          room = 0;
      end
      if (room == 1) begin
        id             = held_id;
        held_id        = -1;
        run_id         = id;
        run_read       = 0;
        cand_start[id] = at;
        if ((take_mode == TAKE_AT_START || take_mode == TAKE_UNKNOWN) && id != passive_id) begin
          cand_take[id] = at;
          take_events.push_back(id);
        end
        started_ids.push_back(id);
        ready_queue.push_back(id);
      end
    end

    if (run_id >= 0)
      sequence_reads(at);

    // the write lands after the read decision
    for (int list = 0; list < window_lists; list++)
      if (landing_block[list] >= 0) begin
        word_valid[list][block_buffer[landing_block[list]]][landing_address[list]]      = 1'b1;
        word_generation[list][block_buffer[landing_block[list]]][landing_address[list]] = block_generation[landing_block[list]][0];
      end

    // descriptor arriving in this cycle
    if (drv_desc_valid[slot]) begin
      id = drv_desc_id[slot];
      if (held_id >= 0)
        fail($sformatf("descriptor %0d sent while descriptor %0d is still held", id, held_id));
      held_id    = id;
      held_ready = at + 2;
      active_ids.push_back(id);
    end

    if (drv_cost_ready[slot])
      request_queue.push_back(drv_cost_id[slot]);
  endtask

  // ---- output checks --------------------------------------------------------

  function automatic bit checked_cycle(int at);
    if (at < check_from)
      return 1'b0;
    if (reset_low(at) && !reset_low(at - 1))
      return 1'b0;
    if (reset_low(at - 1) && !reset_low(at - 2))
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_ready(input int at, input bit seen);
    int id;
    int base;
    int expected;
    if (ready_queue.size() == 0) begin
      if (seen)
        fail("desc_ready pulse with no descriptor taken");
      return;
    end
    id = ready_queue[0];

    if (ready_offset == UNKNOWN) begin
      if (seen) begin
        ready_offset = at - cand_start[id];
        $display("learned: desc_ready %0d cycles after the first read", ready_offset);
        if (ready_offset < 0 || ready_offset > 2)
          fail($sformatf("desc_ready %0d cycles after the first read", ready_offset));
        void'(ready_queue.pop_front());
      end
      else if (at - cand_start[id] > 2) begin
        fail($sformatf("no desc_ready for candidate %0d", id));
        void'(ready_queue.pop_front());
      end
      return;
    end

    base     = cand_take[id];
    expected = (base == UNKNOWN) ? UNKNOWN : base + ready_offset;
    if (seen && expected != at)
      fail($sformatf("desc_ready pulse, expected it for candidate %0d at cycle %0d", id, expected));
    else if (!seen && expected == at)
      fail($sformatf("missing desc_ready for candidate %0d", id));
    if (expected == at || (seen && expected != UNKNOWN && expected < at))
      void'(ready_queue.pop_front());
  endtask

  task automatic check_done(input int at, input bit seen, input bit buffer);
    int id;
    int expected;
    if (done_queue.size() == 0) begin
      if (seen)
        fail("done_valid pulse with no candidate read out");
      return;
    end
    id = done_queue[0];

    if (done_offset == UNKNOWN) begin
      if (seen) begin
        done_offset = at - cand_last_read[id];
        $display("learned: done_valid %0d cycles after the last read", done_offset);
        if (done_offset < 0 || done_offset > 2)
          fail($sformatf("done_valid %0d cycles after the last read", done_offset));
        if (buffer != block_buffer[cand_block[id]][0])
          fail($sformatf("done_buf %0d for candidate %0d", buffer, id));
        void'(done_queue.pop_front());
      end
      else if (at - cand_last_read[id] > 2) begin
        fail($sformatf("no done_valid for candidate %0d", id));
        void'(done_queue.pop_front());
      end
      return;
    end

    expected = cand_last_read[id] + done_offset;
    if (seen && expected != at)
      fail($sformatf("done_valid pulse, expected it for candidate %0d at cycle %0d", id, expected));
    else if (!seen && expected == at)
      fail($sformatf("missing done_valid for candidate %0d", id));
    else if (seen && buffer != block_buffer[cand_block[id]][0])
      fail($sformatf("done_buf %0d for candidate %0d on buffer %0d", buffer, id, block_buffer[cand_block[id]]));
    if (expected <= at)
      void'(done_queue.pop_front());
  endtask

  task automatic check_words(input int at, input bit seen, input logic [63:0] data);
    int id;
    int first;
    int expected;
    if (request_queue.size() == 0) begin
      if (seen)
        fail("cost word with no request");
      return;
    end
    id = request_queue[0];

    if (cand_last_read[id] == UNKNOWN || cand_start[id] == UNKNOWN) begin
      if (seen)
        fail($sformatf("cost word of candidate %0d before its last read", id));
      return;
    end

    // first word once both the request and the candidate allow it
    if (completion_offset == UNKNOWN) begin
      if (!seen)
        return;
      completion_offset = at - cand_last_read[id];
      $display("learned: first cost word %0d cycles after the last read", completion_offset);
      if (completion_offset < 1 || completion_offset > 80)
        fail($sformatf("first cost word %0d cycles after the last read", completion_offset));
      word_offset[0] = 0;
      learning_words = 1'b1;
    end
    first = cand_last_read[id] + completion_offset;
    if (request_offset != UNKNOWN && cand_request[id] + request_offset > first)
      first = cand_request[id] + request_offset;
    if (request_offset == UNKNOWN && words_checked == 0 && seen && at > first) begin
      request_offset = at - cand_request[id];
      $display("learned: first cost word %0d cycles after a late cost_ready", request_offset);
      if (request_offset < 1 || request_offset > 8)
        fail($sformatf("first cost word %0d cycles after cost_ready", request_offset));
      first = at;
    end

    if (learning_words && words_checked > 0) begin
      if (seen) begin
        word_offset[words_checked] = at - first;
        if (words_checked == 15) begin
          learning_words = 1'b0;
          $display("learned: 16 cost words in %0d cycles", at - first + 1);
        end
      end
      else if (at - first > 64) begin
        fail($sformatf("cost words of candidate %0d stopped after %0d", id, words_checked));
        learning_words = 1'b0;
      end
      expected = seen ? at : UNKNOWN;
    end
    else
      expected = first + word_offset[words_checked];

    if (seen && expected != at) begin
      fail($sformatf("cost word at cycle %0d, expected word %0d of candidate %0d at cycle %0d", at, words_checked, id, expected));
      return;
    end
    if (!seen && expected == at) begin
      fail($sformatf("missing cost word %0d of candidate %0d", words_checked, id));
      words_checked++;
    end
    if (seen) begin
      word_count++;
      if (data !== expected_word(id, words_checked))
        fail($sformatf("candidate %0d cost word %0d is %h, expected %h", id, words_checked, data, expected_word(id, words_checked)));
      words_checked++;
    end
    if (words_checked == 16) begin
      words_checked = 0;
      void'(request_queue.pop_front());
    end
  endtask

  task automatic check_busy(input int at, input bit seen, input bit [1:0] seen_buffers);
    bit       expected;
    bit [1:0] expected_buffers;
    bit       all_read;
    int       latest;
    int       id;
    int       buffer;

    expected         = 1'b0;
    expected_buffers = 2'b00;
    all_read         = 1'b1;
    latest           = UNKNOWN;
    foreach (active_ids[i]) begin
      id     = active_ids[i];
      buffer = block_buffer[cand_block[id]];
      if (cand_last_read[id] == UNKNOWN)
        all_read = 1'b0;
      else if (cand_last_read[id] > latest)
        latest = cand_last_read[id];
      if (busy_rise != UNKNOWN && busy_fall != UNKNOWN && at >= cand_sent[id] + busy_rise &&
          (cand_last_read[id] == UNKNOWN || at < cand_last_read[id] + busy_fall))
        expected = 1'b1;
      if (buffer_rise != UNKNOWN && buffer_fall != UNKNOWN && at >= cand_sent[id] + buffer_rise &&
          (cand_last_read[id] == UNKNOWN || at < cand_last_read[id] + buffer_fall))
        expected_buffers[buffer] = 1'b1;
    end

    // learn on the first candidates of the run
    if (busy_rise == UNKNOWN && seen && active_ids.size() == 1) begin
      busy_rise = at - cand_sent[active_ids[0]];
      $display("learned: busy %0d cycles after desc_valid", busy_rise);
      if (busy_rise < 1 || busy_rise > 3)
        fail($sformatf("busy %0d cycles after desc_valid", busy_rise));
    end
    if (buffer_rise == UNKNOWN && seen_buffers != 0 && active_ids.size() == 1) begin
      buffer_rise = at - cand_sent[active_ids[0]];
      if (buffer_rise < 1 || buffer_rise > 3)
        fail($sformatf("buf_busy %0d cycles after desc_valid", buffer_rise));
    end
    if (busy_fall == UNKNOWN && busy_rise != UNKNOWN && !seen && all_read && latest != UNKNOWN) begin
      busy_fall = at - latest;
      $display("learned: busy falls %0d cycles after the last read", busy_fall);
      if (busy_fall < 0 || busy_fall > 64)
        fail($sformatf("busy falls %0d cycles after the last read", busy_fall));
    end
    if (buffer_fall == UNKNOWN && buffer_rise != UNKNOWN && seen_buffers == 0 && all_read && latest != UNKNOWN) begin
      buffer_fall = at - latest;
      if (buffer_fall < 0 || buffer_fall > 64)
        fail($sformatf("buf_busy falls %0d cycles after the last read", buffer_fall));
    end

    if (busy_rise != UNKNOWN && busy_fall != UNKNOWN && seen != expected)
      fail($sformatf("busy is %0d, expected %0d", seen, expected));
    if (buffer_rise != UNKNOWN && buffer_fall != UNKNOWN && seen_buffers != expected_buffers)
      fail($sformatf("buf_busy is %b, expected %b", seen_buffers, expected_buffers));
    if (seen != (seen_buffers != 0) && busy_fall == buffer_fall && busy_rise == buffer_rise)
      fail($sformatf("busy %0d disagrees with buf_busy %b", seen, seen_buffers));

    // forget candidates long finished
    while (active_ids.size() > 0 && cand_last_read[active_ids[0]] != UNKNOWN &&
           at > cand_last_read[active_ids[0]] + 66)
      void'(active_ids.pop_front());
  endtask

  task automatic check(input int at);
    int slot;
    int last;
    slot = at % RING;
    last = (at - 1) % RING;
    if (!checked_cycle(at))
      return;
    check_count++;
    checked_at = at;

    if (obs_unknown[slot])
      fail("unknown value on desc_ready, cost_valid, done_valid, busy or buf_busy");

    check_ready(at, obs_desc_ready[slot]);
    check_done(at, obs_done_valid[slot], obs_done_buf[slot]);
    check_words(at, obs_cost_valid[slot], obs_cost_data[slot]);
    check_busy(at, obs_busy[slot], obs_buf_busy[slot]);

    // cost_data outside cost_valid holds the last word or returns to one idle
    // value, from the first word after reset on
    if (obs_cost_valid[slot])
      cost_seen = 1'b1;
    else if (cost_seen && checked_cycle(at - 1) && obs_cost_data[slot] !== obs_cost_data[last]) begin
      if (!obs_cost_valid[last])
        fail($sformatf("cost_data changed to %h without cost_valid", obs_cost_data[slot]));
      else if (!cost_idle_known) begin
        cost_idle_known = 1'b1;
        idle_cost_data  = obs_cost_data[slot];
      end
      else if (obs_cost_data[slot] !== idle_cost_data)
        fail($sformatf("cost_data went to %h after the last word, not to %h", obs_cost_data[slot], idle_cost_data));
    end
    if (obs_unknown_cost[slot] && (obs_cost_valid[slot] || cost_seen))
      fail("unknown value on cost_data");

    // done_buf holds between pulses, or follows the candidate last taken, from
    // the first take after reset on
    while (take_events.size() > 0 && follow_offset != UNKNOWN && cand_take[take_events[0]] + follow_offset <= at) begin
      follow_value = block_buffer[cand_block[take_events[0]]][0];
      follow_armed = 1'b1;
      void'(take_events.pop_front());
    end
    if (obs_done_valid[slot])
      done_seen = 1'b1;
    case (follow_mode)
      FOLLOW_TAKE:
        if (follow_armed && (obs_done_buf[slot] !== follow_value || obs_unknown_done[slot]))
          fail($sformatf("done_buf %0d, expected the buffer %0d of the candidate last taken", obs_done_buf[slot], follow_value));
      FOLLOW_NONE: begin
        take_events.delete();
        if (done_seen && !obs_done_valid[slot] && !obs_done_valid[last] && obs_done_buf[slot] !== obs_done_buf[last])
          fail("done_buf changed without done_valid");
      end
      default:
        if (take_events.size() > 0 && !obs_done_valid[slot] && checked_cycle(at - 1) &&
            obs_done_buf[slot] !== obs_done_buf[last] &&
            block_buffer[cand_block[take_events[take_events.size() - 1]]] == obs_done_buf[slot]) begin
          follow_mode   = FOLLOW_TAKE;
          follow_offset = at - cand_take[take_events[take_events.size() - 1]];
          follow_value  = obs_done_buf[slot];
          follow_armed  = 1'b1;
          take_events.delete();
          $display("learned: done_buf follows the candidate taken %0d cycles before", follow_offset);
          if (follow_offset < 0 || follow_offset > 3)
            fail($sformatf("done_buf follows a take %0d cycles later", follow_offset));
        end
    endcase
    if (obs_unknown_done[slot] && obs_done_valid[slot])
      fail("unknown value on done_buf with done_valid");
    checked_at = -1;
  endtask
