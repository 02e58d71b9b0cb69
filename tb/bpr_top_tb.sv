// ----------------------------------------------------------------------------
// bpr_top_tb.sv
// Self-checking testbench of bpr_top
// ----------------------------------------------------------------------------

module bpr_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpr_pkg::*;

  typedef bpr_model_pkg::bpr_candidate_t candidate_t;
  typedef bpr_model_pkg::bpr_config_t    config_t;

  // ---- bench constants -----------------------------------------------------

  localparam int  CTU_SLOTS     = 8;
  localparam int  MAX_CTUS      = 64;
  localparam int  HISTORY       = 4096;
  localparam real STALE_NS      = 1000.0;
  localparam int  FILL_CYCLES   = 64;
  localparam int  PROMPT_CYCLES = 8;
  localparam int  IDLE_LIMIT    = 40000;
  localparam int  REF_BEATS_CTU = 1024;
  localparam int  SRC_BEATS     = 512;
  localparam int  NEVER         = -1000000;

  localparam logic [11:0] ADDR_WEIGHTS = 12'h000;
  localparam logic [11:0] ADDR_RATE01  = 12'h004;
  localparam logic [11:0] ADDR_RATE23  = 12'h008;
  localparam logic [11:0] ADDR_RATE4   = 12'h00C;
  localparam logic [11:0] ADDR_FILTER  = 12'h010;
  localparam logic [11:0] ADDR_COMMIT  = 12'h014;
  localparam logic [11:0] ADDR_STATUS0 = 12'h018;
  localparam logic [11:0] ADDR_STATUS1 = 12'h01C;

  localparam logic [31:0] REGISTER_MASK [5] = '{32'h3FFF_FFFF, 32'h0FFF_0FFF, 32'h0FFF_0FFF,
                                                32'h0000_0FFF, 32'h0000_0007};

  localparam int DATA_SMOOTH = 0;
  localparam int DATA_BINARY = 1;
  localparam int DATA_FLAT   = 2;

  localparam int MODE_INSIDE    = 0;
  localparam int MODE_FIRSTEDGE = 1;
  localparam int MODE_EDGE      = 2;
  localparam int MODE_OUTSIDE   = 3;
  localparam int MODE_PHASES    = 4;
  localparam int MODE_TIES      = 5;
  localparam int MODE_SKIPS     = 6;

  typedef enum int {COMMIT_IDLE, COMMIT_MAYBE, COMMIT_HELD, COMMIT_RACE} commit_state_t;

  typedef struct {
    candidate_t cand;
    int         ctu;
    int         gap;
    int         token;
  } cand_item_t;

  typedef struct {
    int           block;
    int           ctu;
    int           options;
    logic [127:0] result [4];
    int           epoch  [4];
  } expect_t;

  // ---- ports ---------------------------------------------------------------

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         cand_valid  = 1'b0;
  logic         cand_ready;
  logic [95:0]  cand_data   = '0;
  logic         ref_valid   = 1'b0;
  logic         ref_ready;
  logic [239:0] ref_data    = '0;
  logic         src_valid   = 1'b0;
  logic         src_ready;
  logic [127:0] src_data    = '0;
  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [127:0] res_data;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [36:0]  scan_in     = '0;
  logic [36:0]  scan_out;

  bpr_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data),
    .ref_valid   (ref_valid),
    .ref_ready   (ref_ready),
    .ref_data    (ref_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---- run settings --------------------------------------------------------

  string test_name     = "workload";
  int    seed          = 1;
  real   clk_period_ns = 0.741;
  real   clk_high_ns   = 0.371;
  real   clk_drive_ns  = 0.148;
  real   pclk_start_ns = 2.0;
  real   pclk_drive_ns = 1.0;
  real   run_limit_ns  = 400000.0;

  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.741;
    clk_high_ns   = real'(int'(clk_period_ns * 500.0)) / 1000.0;
    clk_drive_ns  = real'(int'(clk_period_ns * 200.0)) / 1000.0;
    pclk_start_ns = 2.0 + 0.613 * real'(seed % 7);
  endfunction

  // ---- clocks --------------------------------------------------------------

  initial begin
    #(0.001);
    forever begin
      #(clk_period_ns - clk_high_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(0.001);
    #(pclk_start_ns);
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  // ---- reset mirrors -------------------------------------------------------

  // Three flops per domain follow the reset as the synchronizers see it. A
  // port is closed from the assertion of its raw reset until all three have
  // released, which is the first cycle in which its logic is out of reset.
  logic core_sync1 = 1'b1;
  logic core_sync2 = 1'b1;
  logic core_sync3 = 1'b1;
  logic apb_sync1  = 1'b1;
  logic apb_sync2  = 1'b1;
  logic apb_sync3  = 1'b1;

  always @(posedge clk) begin
    core_sync1 <= rst_n;
    core_sync2 <= core_sync1;
    core_sync3 <= core_sync2;
  end

  always @(posedge pclk) begin
    apb_sync1 <= presetn;
    apb_sync2 <= apb_sync1;
    apb_sync3 <= apb_sync2;
  end

  function automatic bit core_port_closed();
    return !(rst_n && core_sync1 && core_sync2 && core_sync3);
  endfunction

  function automatic string core_closed_text();
    return rst_n ? "after rst_n, before the core logic is out of reset" : "while rst_n is asserted";
  endfunction

  // ---- random numbers ------------------------------------------------------

  int unsigned gen_state;
  int unsigned drive_state;
  int unsigned apb_state;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    return low + int'(next_random(state) % unsigned'(high - low + 1));
  endfunction

  function automatic int clamp(int value, int low, int high);
    return (value < low) ? low : ((value > high) ? high : value);
  endfunction

  // ---- error reporting -----------------------------------------------------

  int errors             = 0;
  int checked_results    = 0;
  int checked_ambiguous  = 0;
  int checked_newer      = 0;
  int checked_none       = 0;
  int checked_saturated  = 0;
  int checked_weights    = 0;
  int checked_busy       = 0;
  int checked_candidates = 0;
  int checked_ref_beats  = 0;
  int checked_src_beats  = 0;
  int checked_handshake  = 0;
  int checked_closed     = 0;
  int checked_gates      = 0;
  int checked_pacing     = 0;
  int checked_apb        = 0;
  int checked_status     = 0;
  int checked_commits    = 0;
  int checked_ignored    = 0;
  int core_resets        = 0;
  int apb_resets         = 0;
  function automatic void print_summary();
    $display("CHECKED run %s seed %0d", test_name, seed);
    $display("CHECKED results %0d against the model, %0d with several possible configurations (%0d took a newer one)",
             checked_results, checked_ambiguous, checked_newer);
    $display("CHECKED result cases: %0d with none evaluated, %0d with skipped saturated, weights used 0x%02h",
             checked_none, checked_saturated, checked_weights);
    $display("CHECKED candidates %0d, reference beats %0d, source beats %0d",
             checked_candidates, checked_ref_beats, checked_src_beats);
    $display("CHECKED handshake and pacing rules in %0d cycles, %0d pacing events",
             checked_handshake, checked_pacing);
    $display("CHECKED ports closed in %0d cycles over %0d core resets and %0d APB resets, gates %0d times",
             checked_closed, core_resets, apb_resets, checked_gates);
    $display("CHECKED APB accesses %0d, status reads %0d (%0d with busy engines), commits %0d, %0d of them ignored",
             checked_apb, checked_status, checked_busy, checked_commits, checked_ignored);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("MISMATCH at %0.3f ns: %s", $realtime, message);
    if (errors == 1) begin
      print_summary();
      $display("BENCH FAIL");
    end
    $error("%s", message);
    $finish;
  endfunction

  // ---- word layouts --------------------------------------------------------

  function automatic logic [95:0] pack_candidate(candidate_t c);
    logic [95:0] word;
    word        = '0;
    word[7:0]   = c.tag[7:0];
    word[8]     = c.first;
    word[9]     = c.last;
    word[10]    = c.last_of_ctu;
    word[12:11] = c.bx[1:0];
    word[14:13] = c.by[1:0];
    word[28:15] = c.mvx[0][13:0];
    word[42:29] = c.mvy[0][13:0];
    word[56:43] = c.mvx[1][13:0];
    word[70:57] = c.mvy[1][13:0];
    word[72:71] = c.filter_set[1:0];
    word[87:73] = c.mv_rate[14:0];
    word[95:88] = c.context_id[7:0];
    return word;
  endfunction

  function automatic string result_text(logic [127:0] r);
    string head;
    head = $sformatf("tag %0d context %0d weight %0d none %0d skipped %0d total %0d",
                     r[7:0], r[15:8], r[18:16], r[19], r[24:20], r[41:25]);
    return {head, $sformatf(" top %0d bottom %0d 8x8 %0d %0d %0d %0d",
                            r[56:42], r[71:57], r[85:72], r[99:86], r[113:100], r[127:114])};
  endfunction

  function automatic logic [31:0] register_word(config_t c, int index);
    logic [31:0] word;
    word = '0;
    case (index)
      0: for (int j = 0; j < 5; j++)
           word[6 * j +: 6] = c.w1[j][5:0];
      1: begin
        word[11:0]  = c.rate[0][11:0];
        word[27:16] = c.rate[1][11:0];
      end
      2: begin
        word[11:0]  = c.rate[2][11:0];
        word[27:16] = c.rate[3][11:0];
      end
      3: word[11:0] = c.rate[4][11:0];
      default: begin
        word[1:0] = c.filter_set[1:0];
        word[2]   = c.filter_override;
      end
    endcase
    return word;
  endfunction

  function automatic config_t config_from(logic [31:0] regs [5]);
    config_t c;
    for (int j = 0; j < 5; j++)
      c.w1[j] = int'($signed(regs[0][6 * j +: 6]));
    c.rate[0]         = int'(regs[1][11:0]);
    c.rate[1]         = int'(regs[1][27:16]);
    c.rate[2]         = int'(regs[2][11:0]);
    c.rate[3]         = int'(regs[2][27:16]);
    c.rate[4]         = int'(regs[3][11:0]);
    c.filter_set      = int'(regs[4][1:0]);
    c.filter_override = regs[4][2];
    return c;
  endfunction

  function automatic config_t reset_config();
    config_t c;
    c.w1              = '{-4, 6, 8, 10, 20};
    c.rate            = '{0, 0, 0, 0, 0};
    c.filter_set      = 0;
    c.filter_override = 1'b0;
    return c;
  endfunction

  // ---- CTU data ------------------------------------------------------------

  int ctu_window [CTU_SLOTS][2][96][128];
  int ctu_source [CTU_SLOTS][64][64];
  int model_window [2][96][128];
  int model_source [64][64];
  int canvas [128][160];

  function automatic logic [239:0] ref_word(int slot, int beat);
    logic [239:0] data;
    int           list;
    int           index;
    list = beat / REF_BEATS_LIST;
    for (int s = 0; s < 24; s++) begin
      index = 24 * (beat % REF_BEATS_LIST) + s;
      data[10 * s +: 10] = ctu_window[slot][list][index / 128][index % 128][9:0];
    end
    return data;
  endfunction

  function automatic logic [127:0] src_word(int slot, int beat);
    logic [127:0] data;
    int           index;
    for (int s = 0; s < 8; s++) begin
      index = 8 * beat + s;
      data[16 * s +: 16] = {6'b0, ctu_source[slot][index / 64][index % 64][9:0]};
    end
    return data;
  endfunction

  function automatic void load_model_arrays(int slot);
    for (int list = 0; list < 2; list++)
      for (int y = 0; y < 96; y++)
        for (int x = 0; x < 128; x++)
          model_window[list][y][x] = ctu_window[slot][list][y][x];
    for (int i = 0; i < 64 * 64; i++)
      model_source[i / 64][i % 64] = ctu_source[slot][i / 64][i % 64];
  endfunction

  // Smooth pictures come from a coarse random grid, interpolated, with a
  // little noise, so that costs stay well below saturation.
  function automatic void make_ctu_data(int slot, int kind);
    int grid [17][21];
    int offset_x [3];
    int offset_y [3];
    int gx;
    int gy;
    int fx;
    int fy;
    int value;

    case (kind)
      DATA_BINARY: begin
        for (int list = 0; list < 2; list++)
          for (int y = 0; y < 96; y++)
            for (int x = 0; x < 128; x++)
              ctu_window[slot][list][y][x] = (next_random(gen_state) & 32'h80) != 0 ? 1023 : 0;
        for (int i = 0; i < 64 * 64; i++)
          ctu_source[slot][i / 64][i % 64] = (next_random(gen_state) & 32'h200) != 0 ? 1023 : 0;
      end
      DATA_FLAT: begin
        for (int list = 0; list < 2; list++)
          for (int y = 0; y < 96; y++)
            for (int x = 0; x < 128; x++)
              ctu_window[slot][list][y][x] = 512;
        for (int i = 0; i < 64 * 64; i++)
          ctu_source[slot][i / 64][i % 64] = 512;
      end
      default: begin
        for (int i = 0; i < 17 * 21; i++)
          grid[i / 21][i % 21] = pick(gen_state, 40, 980);
        for (int y = 0; y < 128; y++)
          for (int x = 0; x < 160; x++) begin
            gy = y / 8;
            gx = x / 8;
            fy = y % 8;
            fx = x % 8;
            value = (grid[gy][gx] * (8 - fx) * (8 - fy) + grid[gy][gx + 1] * fx * (8 - fy)
                     + grid[gy + 1][gx] * (8 - fx) * fy + grid[gy + 1][gx + 1] * fx * fy) / 64;
            canvas[y][x] = value;
          end
        for (int k = 0; k < 3; k++) begin
          offset_x[k] = pick(gen_state, 0, 32);
          offset_y[k] = pick(gen_state, 0, 32);
        end
        for (int list = 0; list < 2; list++)
          for (int y = 0; y < 96; y++)
            for (int x = 0; x < 128; x++)
              ctu_window[slot][list][y][x] = clamp(canvas[y + offset_y[list]][x + offset_x[list]]
                                                   + pick(gen_state, -2, 2), 0, 1023);
        for (int i = 0; i < 64 * 64; i++)
          ctu_source[slot][i / 64][i % 64] = clamp(canvas[16 + i / 64 + offset_y[2]][32 + i % 64 + offset_x[2]]
                                                   + pick(gen_state, -4, 4), 0, 1023);
      end
    endcase
  endfunction

  // ---- configuration epochs ------------------------------------------------

  // Every configuration that the core may hold is an epoch. A block may use
  // any epoch from epoch_low to epoch_high at its first acceptance, and a
  // later block never uses an older epoch than an earlier one did.
  config_t epoch_config [$];
  int      epoch_low   = 0;
  int      epoch_high  = 0;
  int      epoch_floor = 0;

  function automatic int new_epoch(config_t c);
    epoch_config.push_back(c);
    return epoch_config.size() - 1;
  endfunction

  // ---- APB mirror ----------------------------------------------------------

  logic [31:0]   working    [5]   = '{default: '0};
  logic [31:0]   shadow     [5]   = '{default: '0};
  logic [31:0]   shadow_alt [5]   = '{default: '0};
  bit            shadow_ambiguous = 0;
  commit_state_t commit_state     = COMMIT_IDLE;
  int            commit_epoch     = 0;
  bit            commit_race_next = 0;
  bit            bank_known       = 0;
  bit            bank_expect      = 0;
  bit            status_zero_ok   = 0;

  function automatic void apb_mirror_reset();
    config_t c;
    c = reset_config();
    for (int i = 0; i < 5; i++) begin
      working[i] = register_word(c, i);
      shadow[i]  = working[i];
    end
    shadow_ambiguous = 1'b0;
    if (commit_state != COMMIT_IDLE) begin
      if (commit_epoch > epoch_high)
        epoch_high = commit_epoch;
      bank_known = 1'b0;
    end
    commit_state   = COMMIT_IDLE;
    status_zero_ok = 1'b1;
  endfunction

  // ---- stream plans --------------------------------------------------------

  cand_item_t cand_plan [$];
  int         ref_plan  [$];
  int         src_plan  [$];
  int         cand_token = 0;
  int         ctu_serial = 0;
  int         tag_serial = 0;
  int         sweep      = 0;

  int ctu_count                 = 0;
  int ctu_slot       [MAX_CTUS] = '{default: 0};
  int ctu_serial_of  [MAX_CTUS] = '{default: 0};
  int ref_done       [MAX_CTUS] = '{default: 0};
  int src_done       [MAX_CTUS] = '{default: 0};
  bit end_seen       [MAX_CTUS] = '{default: 0};
  int end_first      [MAX_CTUS] = '{default: 0};
  int end_cycle      [MAX_CTUS] = '{default: 0};
  int ctu_accepted   [MAX_CTUS] = '{default: 0};
  int ctu_ninth      [MAX_CTUS] = '{default: 0};
  int ctu_last       [MAX_CTUS] = '{default: 0};

  // ---- clock domain state --------------------------------------------------

  int           cycle               = 0;
  int           cand_ctu            = 0;
  int           ref_beat            = 0;
  int           src_beat            = 0;
  int           cand_gap_left       = 0;
  bit           cand_gap_set        = 0;
  int           ref_percent         = 100;
  int           src_percent         = 100;
  int           res_percent         = 100;
  bit           res_hold            = 0;
  bit           junk_when_idle      = 0;
  int           ref_pause_ctu       = -1;
  int           ref_pause_beat      = 0;
  int           ref_pause_left      = 0;
  int           src_pause_ctu       = -1;
  int           src_pause_beat      = 0;
  int           src_pause_cycles    = 0;
  int           src_pause_state     = 0;
  bit           seen_cand_ready     = 0;
  bit           seen_ref_ready      = 0;
  bit           seen_src_ready      = 0;
  bit           seen_res_valid      = 0;
  logic [127:0] seen_res_data       = '0;
  bit           checks_armed        = 0;
  bit           core_in_reset       = 0;
  int           core_up_cycles      = 0;
  int           session_start_cycle = 0;
  real          last_core_reset_ns  = -1.0e9;
  int           last_progress       = 0;

  candidate_t   block_cands [$];
  bit           block_open          = 0;
  int           block_ctu           = 0;
  int           block_index         = 0;
  int           block_low           = 0;
  int           block_high          = 0;
  int           blocks_closed       = 0;
  int           firsts_seen         = 0;
  int           last_first_cycle    = NEVER;
  int           last_close_cycle    = NEVER;
  int           first_delay         = 0;
  int           eval_last_cycle [4] = '{default: NEVER};
  expect_t      expect_q [$];

  int           accepted_count          = 0;
  int           result_count            = 0;
  int           skipped_count           = 0;
  int           last_result_cycle       = 0;
  int           hist_accepted [HISTORY] = '{default: 0};
  int           hist_results  [HISTORY] = '{default: 0};
  int           hist_skipped  [HISTORY] = '{default: 0};

  // ---- candidate placement -------------------------------------------------

  function automatic bit evaluated(candidate_t c, candidate_t first);
    int ax;
    int ay;
    int wx;
    int wy;
    for (int list = 0; list < 2; list++) begin
      ax = 16 * first.bx + (c.mvx[list] >>> 4) - 3 + 32;
      ay = 16 * first.by + (c.mvy[list] >>> 4) - 3 + 16;
      wx = clamp(16 * first.bx + (first.mvx[list] >>> 4) - 3 + 32 - 4, 0, 96);
      wy = clamp(16 * first.by + (first.mvy[list] >>> 4) - 3 + 16 - 4, 0, 64);
      if (ax - wx < 0 || ax - wx > 9 || ay - wy < 0 || ay - wy > 9)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // Vectors that put the area of one list at top window position (ax, ay).
  function automatic void place(inout candidate_t c, input int list, input int bx, input int by,
                                input int ax, input int ay, input int phase_x, input int phase_y);
    c.mvx[list] = (ax - 16 * bx - 29) * 16 + phase_x;
    c.mvy[list] = (ay - 16 * by - 13) * 16 + phase_y;
  endfunction

  function automatic int pick_of(inout int unsigned state, input int values [$]);
    return values[pick(state, 0, values.size() - 1)];
  endfunction

  // ---- clock domain: transfers ---------------------------------------------

  function automatic void close_block();
    expect_t entry;

    load_model_arrays(ctu_slot[block_ctu]);
    entry.block   = block_index - 1;
    entry.ctu     = block_ctu;
    entry.options = 0;
    for (int e = block_low; e <= block_high && entry.options < 4; e++) begin
      entry.result[entry.options] = bpr_model_pkg::block_result(block_cands, model_window, model_source,
                                                                epoch_config[e]);
      entry.epoch[entry.options]  = e;
      entry.options++;
    end
    expect_q.push_back(entry);
    block_open = 1'b0;
    blocks_closed++;
  endfunction

  function automatic void accept_candidate();
    cand_item_t item;
    candidate_t c;
    bit         is_evaluated;

    item = cand_plan.pop_front();
    c    = item.cand;
    cand_gap_set = 1'b0;
    checked_candidates++;
    accepted_count++;

    // pacing of acceptance
    if (cycle - last_first_cycle < FILL_CYCLES)
      fail($sformatf("candidate accepted %0d cycles after a first candidate, during its block fill",
                     cycle - last_first_cycle));
    if (c.first && block_index >= 2 && cycle - eval_last_cycle[(block_index - 2) % 4] < READS_PER_PAIR)
      fail($sformatf("first candidate accepted %0d cycles after the last candidate of the block two back",
                     cycle - eval_last_cycle[(block_index - 2) % 4]));
    if (item.ctu != cand_ctu)
      fail("bench plan out of step with the CTU sequence");
    checked_pacing++;

    if (c.first) begin
      if (block_open)
        fail("bench plan holds a first candidate inside a block");
      first_delay      = cycle - last_close_cycle;
      block_cands.delete();
      block_open       = 1'b1;
      block_ctu        = item.ctu;
      block_low        = epoch_low;
      block_high       = epoch_high;
      block_index++;
      firsts_seen++;
      last_first_cycle = cycle;
      eval_last_cycle[(block_index - 1) % 4] = NEVER;
    end
    block_cands.push_back(c);
    is_evaluated = evaluated(c, block_cands[0]);
    if (is_evaluated)
      eval_last_cycle[(block_index - 1) % 4] = cycle;
    else
      skipped_count++;

    ctu_accepted[item.ctu]++;
    if (ctu_accepted[item.ctu] == 9)
      ctu_ninth[item.ctu] = cycle;
    ctu_last[item.ctu] = cycle;

    if (c.last) begin
      last_close_cycle = cycle;
      if (c.last_of_ctu) begin
        end_seen[cand_ctu]  = 1'b1;
        end_first[cand_ctu] = last_first_cycle;
        end_cycle[cand_ctu] = cycle;
        cand_ctu++;
      end
      close_block();
    end
  endfunction

  function automatic void accept_ref();
    int ctu;
    ctu = ref_plan[0];
    checked_ref_beats++;
    if (ctu >= 1 && (!end_seen[ctu - 1] || cycle <= end_cycle[ctu - 1]
                     || cycle - end_first[ctu - 1] < FILL_CYCLES))
      fail($sformatf("reference beat %0d of CTU %0d taken before the previous CTU released the windows",
                     ref_beat, ctu));
    ref_done[ctu]++;
    ref_beat++;
    if (ref_beat == REF_BEATS_CTU) begin
      ref_beat = 0;
      void'(ref_plan.pop_front());
    end
  endfunction

  function automatic void accept_src();
    int ctu;
    ctu = src_plan[0];
    checked_src_beats++;
    if (ctu >= 2 && (!end_seen[ctu - 2] || cycle <= end_cycle[ctu - 2]
                     || cycle - end_first[ctu - 2] < FILL_CYCLES))
      fail($sformatf("source beat %0d of CTU %0d taken before CTU %0d released its region",
                     src_beat, ctu, ctu - 2));
    src_done[ctu]++;
    src_beat++;
    if (src_beat == SRC_BEATS) begin
      src_beat = 0;
      void'(src_plan.pop_front());
    end
  endfunction

  function automatic void check_result(logic [127:0] word);
    expect_t entry;
    int      matched;
    string   text;

    result_count++;
    last_result_cycle = cycle;
    if (expect_q.size() == 0) begin
      fail($sformatf("result with no block outstanding: %s", result_text(word)));
      return;
    end
    entry   = expect_q.pop_front();
    matched = -1;
    for (int i = 0; i < entry.options; i++)
      if (matched < 0 && entry.epoch[i] >= epoch_floor && word == entry.result[i])
        matched = entry.epoch[i];
    if (matched < 0) begin
      text = $sformatf("block %0d of CTU %0d:\n  got      %s", entry.block, entry.ctu, result_text(word));
      for (int i = 0; i < entry.options; i++)
        text = {text, $sformatf("\n  expected %s (configuration %0d%s)", result_text(entry.result[i]),
                                entry.epoch[i], entry.epoch[i] < epoch_floor ? ", already superseded" : "")};
      fail(text);
      return;
    end
    epoch_floor = matched;
    checked_results++;
    if (entry.options > 1) begin
      checked_ambiguous++;
      if (matched != entry.epoch[0])
        checked_newer++;
    end
    if (word[19])
      checked_none++;
    if (word[24:20] == 5'd31)
      checked_saturated++;
    checked_weights |= 1 << word[18:16];
  endfunction

  // ---- clock domain: reset of the core -------------------------------------

  function automatic void flush_core();
    int e;

    if (core_resets > 0)
      $display("core reset at %0.3f ns drops %0d results, %0d candidates, %0d reference and %0d source CTUs",
               $realtime, expect_q.size(), cand_plan.size(), ref_plan.size(), src_plan.size());
    cand_plan.delete();
    ref_plan.delete();
    src_plan.delete();
    expect_q.delete();
    block_cands.delete();

    // The streams restart at a CTU boundary, so words offered before the
    // reset are withdrawn while the ports are closed.
    cand_valid       = 1'b0;
    ref_valid        = 1'b0;
    src_valid        = 1'b0;
    block_open       = 1'b0;
    cand_gap_set     = 1'b0;
    ref_beat         = 0;
    src_beat         = 0;
    ctu_count        = 0;
    cand_ctu         = 0;
    block_index      = 0;
    blocks_closed    = 0;
    firsts_seen      = 0;
    last_first_cycle = NEVER;
    last_close_cycle = NEVER;
    for (int i = 0; i < 4; i++)
      eval_last_cycle[i] = NEVER;
    for (int i = 0; i < MAX_CTUS; i++) begin
      ref_done[i]     = 0;
      src_done[i]     = 0;
      end_seen[i]     = 1'b0;
      end_first[i]    = NEVER;
      end_cycle[i]    = NEVER;
      ctu_accepted[i] = 0;
      ctu_ninth[i]    = 0;
      ctu_last[i]     = 0;
    end
    accepted_count = 0;
    result_count   = 0;
    skipped_count  = 0;

    // After the reset the core fetches the committed shadow.
    if (shadow_ambiguous) begin
      epoch_low  = new_epoch(config_from(shadow_alt));
      epoch_high = new_epoch(config_from(shadow));
    end else begin
      e          = new_epoch(config_from(shadow));
      epoch_low  = e;
      epoch_high = e;
    end
    // A commit still pending ends in the epoch of the shadow as it stands.
    if (commit_state == COMMIT_MAYBE || commit_state == COMMIT_RACE)
      commit_epoch = epoch_high;
    epoch_floor        = epoch_low;
    bank_known         = 1'b0;
    last_core_reset_ns = $realtime;
  endfunction

  // ---- clock domain: one cycle ---------------------------------------------

  function automatic bit work_pending();
    return cand_plan.size() != 0 || ref_plan.size() != 0 || src_plan.size() != 0 || expect_q.size() != 0;
  endfunction

  task automatic clk_step();
    bit cand_fire;
    bit ref_fire;
    bit src_fire;
    bit res_fire;

    cycle++;

    // Transfers at this edge. A port seen open before rst_n was asserted is
    // closed by its gate at the edge, so nothing completes there.
    cand_fire = cand_valid && seen_cand_ready && core_sync1;
    ref_fire  = ref_valid && seen_ref_ready && core_sync1;
    src_fire  = src_valid && seen_src_ready && core_sync1;
    res_fire  = seen_res_valid && res_ready && core_sync1;
    if (cand_fire)
      accept_candidate();
    if (ref_fire)
      accept_ref();
    if (src_fire)
      accept_src();
    if (res_fire)
      check_result(seen_res_data);
    if (cand_fire || ref_fire || src_fire || res_fire)
      last_progress = cycle;

    // reset of the core
    if (!core_sync3) begin
      checks_armed = 1'b1;
      if (!core_in_reset) begin
        core_in_reset = 1'b1;
        flush_core();
      end
      core_up_cycles = 0;
    end else begin
      if (core_in_reset) begin
        core_in_reset       = 1'b0;
        session_start_cycle = cycle;
      end
      core_up_cycles++;
    end

    // ports closed by reset
    if (core_port_closed()) begin
      checked_closed++;
      if (cand_ready)
        fail($sformatf("cand_ready high %s", core_closed_text()));
      if (ref_ready)
        fail($sformatf("ref_ready high %s", core_closed_text()));
      if (src_ready)
        fail($sformatf("src_ready high %s", core_closed_text()));
      if (res_valid)
        fail($sformatf("res_valid high %s", core_closed_text()));
    end
    if (checks_armed && core_sync3 && core_up_cycles == 2 && rst_n) begin
      if (!ref_ready)
        fail("ref_ready still low in the second cycle out of reset");
      if (!src_ready)
        fail("src_ready still low in the second cycle out of reset");
    end

    // result handshake, abandoned when rst_n comes
    if (checks_armed && !core_port_closed()) begin
      checked_handshake++;
      if (seen_res_valid && !res_ready) begin
        if (!res_valid)
          fail("res_valid fell before the result was taken");
        else if (res_data !== seen_res_data)
          fail("res_data changed while the result waited for res_ready");
      end
    end

    // candidate pacing
    if (checks_armed && core_sync3 && cand_ready
        && (ref_done[cand_ctu] < REF_BEATS_CTU || src_done[cand_ctu] < SRC_BEATS))
      fail($sformatf("cand_ready high with CTU %0d incomplete (%0d reference and %0d source beats)",
                     cand_ctu, ref_done[cand_ctu], src_done[cand_ctu]));

    // fill ports open from a CTU's first beat to its last
    if (checks_armed && !core_port_closed() && ref_beat > 0 && !ref_ready)
      fail($sformatf("ref_ready low after %0d of the %0d beats of CTU %0d", ref_beat, REF_BEATS_CTU,
                     ref_plan[0]));
    if (checks_armed && !core_port_closed() && src_beat > 0 && !src_ready)
      fail($sformatf("src_ready low after %0d of the %0d beats of CTU %0d", src_beat, SRC_BEATS,
                     src_plan[0]));

    // progress
    hist_accepted[cycle % HISTORY] = accepted_count;
    hist_results[cycle % HISTORY]  = result_count;
    hist_skipped[cycle % HISTORY]  = skipped_count;
    if (!work_pending() || core_in_reset)
      last_progress = cycle;
    if (cycle - last_progress > IDLE_LIMIT)
      fail($sformatf("no transfer for %0d cycles with work outstanding", IDLE_LIMIT));

    // candidate stream
    if (cand_fire || !cand_valid) begin
      cand_valid = 1'b0;
      if (junk_when_idle)
        for (int i = 0; i < 3; i++)
          cand_data[32 * i +: 32] = next_random(drive_state);
      if (cand_plan.size() != 0 && cand_plan[0].token <= cand_token) begin
        if (!cand_gap_set) begin
          cand_gap_left = cand_plan[0].gap;
          cand_gap_set  = 1'b1;
        end
        if (cand_gap_left > 0) begin
          cand_gap_left--;
        end else begin
          cand_valid = 1'b1;
          cand_data  = pack_candidate(cand_plan[0].cand);
        end
      end
    end

    // reference stream
    if (ref_fire || !ref_valid) begin
      ref_valid = 1'b0;
      if (junk_when_idle)
        ref_data[31:0] = next_random(drive_state);
      if (ref_plan.size() != 0 && ref_plan[0] == ref_pause_ctu && ref_beat == ref_pause_beat
          && ref_pause_left > 0) begin
        ref_pause_left--;
      end else if (ref_plan.size() != 0 && (ref_percent >= 100 || pick(drive_state, 0, 99) < ref_percent)) begin
        ref_valid = 1'b1;
        ref_data  = ref_word(ctu_slot[ref_plan[0]], ref_beat);
      end
    end

    // source stream
    if (src_fire || !src_valid) begin
      src_valid = 1'b0;
      if (junk_when_idle)
        src_data[31:0] = next_random(drive_state);
      if (src_plan.size() != 0 && src_plan[0] == src_pause_ctu && src_beat == src_pause_beat) begin
        if (src_pause_state == 0 && ref_done[src_pause_ctu] == REF_BEATS_CTU)
          src_pause_state = 1;
        else if (src_pause_state >= 1 && src_pause_state <= src_pause_cycles)
          src_pause_state++;
      end
      if (src_plan.size() != 0 && (src_percent >= 100 || pick(drive_state, 0, 99) < src_percent)
          && !(src_plan[0] == src_pause_ctu && src_beat == src_pause_beat
               && src_pause_state <= src_pause_cycles)) begin
        src_valid = 1'b1;
        src_data  = src_word(ctu_slot[src_plan[0]], src_beat);
      end
    end

    // result stream
    if (res_hold || !checks_armed)
      res_ready = 1'b0;
    else if (res_percent >= 100)
      res_ready = 1'b1;
    else
      res_ready = pick(drive_state, 0, 99) < res_percent;

    seen_cand_ready = cand_ready;
    seen_ref_ready  = ref_ready;
    seen_src_ready  = src_ready;
    seen_res_valid  = res_valid;
    seen_res_data   = res_data;
  endtask

  // Inputs change and outputs are sampled a fifth into each cycle, well
  // away from both clock edges, also in netlist simulation.
  initial begin
    #(0.002);
    forever begin
      @(posedge clk);
      #(clk_drive_ns);
      clk_step();
    end
  end

  // ---- APB domain ----------------------------------------------------------

  int  apb_cycle      = 0;
  int  apb_last_reset = 0;
  bit  apb_armed      = 0;
  bit  apb_in_reset   = 0;

  task automatic apb_step();
    apb_cycle++;
    if (!apb_sync3) begin
      if (apb_armed)
        checked_closed++;
      if (apb_armed && apb_pready)
        fail("apb_pready high while the APB logic is in reset");
      apb_armed      = 1'b1;
      apb_last_reset = apb_cycle;
      if (!apb_in_reset) begin
        apb_in_reset = 1'b1;
        apb_mirror_reset();
      end
    end else begin
      apb_in_reset = 1'b0;
    end
  endtask

  initial begin
    #(0.002);
    forever begin
      @(posedge pclk);
      #(pclk_drive_ns);
      apb_step();
    end
  end

  task automatic pclk_sync();
    @(posedge pclk);
    #(pclk_drive_ns);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Returns at the drive point before the edge that completes the access,
  // with prdata and pslverr as they will be sampled.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input bit start_now, output logic [31:0] read_data, output bit error);
    int waits;
    if (!start_now)
      pclk_sync();
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    pclk_sync();
    apb_penable = 1'b1;
    waits = 0;
    while (!apb_pready) begin
      if (!apb_in_reset && apb_cycle - apb_last_reset > 3)
        fail($sformatf("APB access to 0x%03h took a wait state", address));
      pclk_sync();
      waits++;
      if (waits > 100)
        fail($sformatf("APB access to 0x%03h never completed", address));
    end
    read_data = apb_prdata;
    error     = apb_pslverr;
    checked_apb++;
  endtask

  task automatic apb_end();
    pclk_sync();
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = 12'(next_random(apb_state));
    apb_pwdata  = next_random(apb_state);
  endtask

  function automatic int register_index(logic [11:0] address);
    case (address)
      ADDR_WEIGHTS: return 0;
      ADDR_RATE01:  return 1;
      ADDR_RATE23:  return 2;
      ADDR_RATE4:   return 3;
      ADDR_FILTER:  return 4;
      ADDR_COMMIT:  return 5;
      ADDR_STATUS0: return 6;
      ADDR_STATUS1: return 7;
      default:      return -1;
    endcase
  endfunction

  // ---- status registers ----------------------------------------------------

  function automatic void check_status(logic [11:0] address, logic [31:0] value);
    int lookback;
    int back;
    int low_accepted;
    int low_results;
    int low_skipped;

    checked_status++;
    if (status_zero_ok) begin
      if (value == 0)
        return;
      status_zero_ok = 1'b0;
    end
    if (address == ADDR_STATUS1 && value[31:21] != 0)
      fail($sformatf("STATUS1 unused bits set: 0x%08h", value));
    if ($realtime - last_core_reset_ns < STALE_NS + 100.0)
      return;

    // The snapshot may be up to STALE_NS old.
    lookback = int'(STALE_NS / clk_period_ns) + 1;
    back     = cycle - lookback;
    if (back < session_start_cycle) begin
      low_accepted = 0;
      low_results  = 0;
      low_skipped  = 0;
    end else begin
      low_accepted = hist_accepted[back % HISTORY];
      low_results  = hist_results[back % HISTORY];
      low_skipped  = hist_skipped[back % HISTORY];
    end
    if (address == ADDR_STATUS0) begin
      if (int'(value[15:0]) < low_accepted % 65536 || int'(value[15:0]) > accepted_count % 65536)
        fail($sformatf("STATUS0 candidates accepted %0d outside %0d to %0d", value[15:0], low_accepted,
                       accepted_count));
      if (int'(value[31:16]) < low_results % 65536 || int'(value[31:16]) > result_count % 65536)
        fail($sformatf("STATUS0 results sent %0d outside %0d to %0d", value[31:16], low_results,
                       result_count));
    end else begin
      if (value[19:16] != 0)
        checked_busy++;
      if (int'(value[15:0]) < low_skipped % 65536 || int'(value[15:0]) > skipped_count % 65536)
        fail($sformatf("STATUS1 candidates not evaluated %0d outside %0d to %0d", value[15:0], low_skipped,
                       skipped_count));
    end
  endfunction

  function automatic void commit_prepare();
    case (commit_state)
      COMMIT_IDLE: begin
        for (int i = 0; i < 5; i++) begin
          shadow_alt[i] = shadow[i];
          shadow[i]     = working[i];
        end
        commit_epoch = new_epoch(config_from(working));
        epoch_high   = commit_epoch;
        checked_commits++;
        if (commit_race_next) begin
          shadow_ambiguous = 1'b1;
          commit_state     = COMMIT_RACE;
          bank_known       = 1'b0;
        end else begin
          shadow_ambiguous = 1'b0;
          commit_state     = COMMIT_MAYBE;
        end
        commit_race_next = 1'b0;
      end
      COMMIT_HELD: checked_ignored++;
      default: fail("bench sequence error: commit while an earlier one may still be pending");
    endcase
  endfunction

  // ---- register accesses ---------------------------------------------------

  // One process carries out every access, so that the checking code is
  // compiled once however many accesses the runs make.
  int          apb_op         = 0;
  logic [11:0] apb_op_address = '0;
  logic [31:0] apb_op_data    = '0;
  bit          apb_op_now     = 0;
  bit          apb_op_check   = 0;
  logic [31:0] apb_op_result  = '0;

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, input bit start_now = 1'b0);
    apb_op_address = address;
    apb_op_data    = data;
    apb_op_now     = start_now;
    apb_op         = 1;
    wait (apb_op == 0);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value, input bit start_now = 1'b0);
    apb_op_address = address;
    apb_op_now     = start_now;
    apb_op_check   = 1'b0;
    apb_op         = 2;
    wait (apb_op == 0);
    value = apb_op_result;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input bit start_now = 1'b0);
    apb_op_address = address;
    apb_op_data    = expected;
    apb_op_now     = start_now;
    apb_op_check   = 1'b1;
    apb_op         = 2;
    wait (apb_op == 0);
  endtask

  task automatic apb_write_access();
    logic [31:0] read_data;
    bit          error;
    int          index;

    index = register_index(apb_op_address);
    if (index == 5 && apb_op_data[0])
      commit_prepare();
    apb_transfer(1'b1, apb_op_address, apb_op_data, apb_op_now, read_data, error);
    if (error !== (index < 0 || index > 5))
      fail($sformatf("write to 0x%03h: pslverr %0d", apb_op_address, error));
    if (index >= 0 && index < 5)
      working[index] = apb_op_data & REGISTER_MASK[index];
    apb_end();
  endtask

  task automatic apb_read_access();
    logic [31:0] value;
    bit          error;
    int          index;

    index = register_index(apb_op_address);
    apb_transfer(1'b0, apb_op_address, 32'h0, apb_op_now, value, error);
    if (error !== (index < 0))
      fail($sformatf("read of 0x%03h: pslverr %0d", apb_op_address, error));
    if (index < 0 && value !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h returned 0x%08h", apb_op_address, value));
    if (index >= 0 && index < 5 && value !== working[index])
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", apb_op_address, value, working[index]));
    if (index == 5) begin
      if (value[31:1] != 0)
        fail($sformatf("COMMIT unused bits set: 0x%08h", value));
      case (commit_state)
        COMMIT_IDLE:
          if (value[0])
            fail("COMMIT shows a pending commit when none was made");
        COMMIT_HELD:
          if (!value[0])
            fail("COMMIT shows no pending commit while the idle bank still holds blocks");
        default:
          if (!value[0]) begin
            if (commit_epoch > epoch_low)
              epoch_low = commit_epoch;
            if (bank_known)
              bank_expect = !bank_expect;
            commit_state = COMMIT_IDLE;
          end
      endcase
    end
    if (index >= 6)
      check_status(apb_op_address, value);
    if (apb_op_check && value !== apb_op_data)
      fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h", apb_op_address, value, apb_op_data));
    apb_op_result = value;
    apb_end();
  endtask

  initial begin
    forever begin
      wait (apb_op != 0);
      if (apb_op == 1)
        apb_write_access();
      else
        apb_read_access();
      apb_op = 0;
    end
  end

  task automatic write_config(config_t c);
    for (int i = 0; i < 5; i++)
      reg_write(ADDR_WEIGHTS + 12'(4 * i), register_word(c, i));
  endtask

  task automatic commit_wait();
    logic [31:0] value;
    int          polls;
    polls = 0;
    while (commit_state != COMMIT_IDLE) begin
      reg_read(ADDR_COMMIT, value);
      polls++;
      if (polls > 200)
        fail("commit still pending after 200 polls");
    end
  endtask

  task automatic commit_config(config_t c);
    write_config(c);
    reg_write(ADDR_COMMIT, 32'h1);
    commit_wait();
  endtask

  // Once the traffic is idle the snapshots must show exact counts.
  task automatic status_quiet_check();
    logic [31:0] value;
    #(STALE_NS);
    reg_read(ADDR_STATUS0, value);
    if (value !== {16'(result_count), 16'(accepted_count)})
      fail($sformatf("STATUS0 0x%08h at rest, expected %0d results and %0d candidates", value, result_count,
                     accepted_count));
    reg_read(ADDR_STATUS1, value);
    if (value[19:0] !== {4'b0, 16'(skipped_count)})
      fail($sformatf("STATUS1 0x%08h at rest, expected no busy engine and %0d not evaluated", value,
                     skipped_count));
    if (bank_known && value[20] !== bank_expect)
      fail($sformatf("STATUS1 active bank %0d, expected %0d", value[20], bank_expect));
    bank_known  = 1'b1;
    bank_expect = value[20];
  endtask

  // ---- port gates ----------------------------------------------------------

  // The gate closes the core handshake outputs as soon as rst_n is asserted,
  // with no clock edge, so they are also checked 10 ps after power-on and
  // after each assertion, well before the next clock edge.
  localparam real GATE_CHECK_NS = 0.01;

  function automatic void check_core_gate(string when);
    checked_gates++;
    if ({cand_ready, ref_ready, src_ready, res_valid} !== 4'b0000)
      fail($sformatf("core port open %s: cand_ready %b ref_ready %b src_ready %b res_valid %b", when,
                     cand_ready, ref_ready, src_ready, res_valid));
  endfunction

  initial begin
    #(GATE_CHECK_NS);
    check_core_gate("at power-on");
  end

  always @(negedge rst_n) begin
    #(GATE_CHECK_NS);
    check_core_gate("10 ps after rst_n fell");
  end

  // ---- resets --------------------------------------------------------------

  task automatic core_reset_assert(real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    core_resets++;
    while (!core_in_reset)
      @(posedge clk);
  endtask

  task automatic core_reset_release(real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // Low across exactly one rising edge of clk
  task automatic core_reset_pulse(real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    core_resets++;
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_up();
    while (core_in_reset || !rst_n)
      @(posedge clk);
  endtask

  task automatic apb_reset_assert(real phase);
    @(posedge pclk);
    #(phase * 10.0);
    presetn = 1'b0;
    apb_resets++;
  endtask

  task automatic apb_reset_release(real phase);
    @(posedge pclk);
    #(phase * 10.0);
    presetn = 1'b1;
  endtask

  // Returns at the drive point of the first pclk cycle out of reset.
  task automatic wait_apb_up();
    do
      pclk_sync();
    while (!apb_sync3);
  endtask

  // ---- traffic generation --------------------------------------------------

  // Like the register accesses, CTUs and blocks are made by one process.
  int gen_op        = 0;
  int gen_ctu       = 0;
  int gen_kind      = 0;
  int gen_bx        = 0;
  int gen_by        = 0;
  int gen_count     = 0;
  int gen_mode      = 0;
  bit gen_end       = 0;
  int gen_first_gap = 0;
  int gen_other_gap = 0;
  int gen_token     = 0;

  task automatic add_ctu(input int kind, output int ctu);
    gen_kind = kind;
    gen_op   = 1;
    wait (gen_op == 0);
    ctu = gen_ctu;
  endtask

  task automatic add_block(input int ctu, input int bx, input int by, input int count, input int mode,
                           input bit is_end, input int first_gap = 0, input int other_gap = 0,
                           input int token = 0);
    gen_ctu       = ctu;
    gen_bx        = bx;
    gen_by        = by;
    gen_count     = count;
    gen_mode      = mode;
    gen_end       = is_end;
    gen_first_gap = first_gap;
    gen_other_gap = other_gap;
    gen_token     = token;
    gen_op        = 2;
    wait (gen_op == 0);
  endtask

  task automatic wait_slot_free();
    int oldest;
    forever begin
      oldest = ctu_serial;
      foreach (cand_plan[i])
        if (ctu_serial_of[cand_plan[i].ctu] < oldest)
          oldest = ctu_serial_of[cand_plan[i].ctu];
      foreach (ref_plan[i])
        if (ctu_serial_of[ref_plan[i]] < oldest)
          oldest = ctu_serial_of[ref_plan[i]];
      foreach (src_plan[i])
        if (ctu_serial_of[src_plan[i]] < oldest)
          oldest = ctu_serial_of[src_plan[i]];
      if (block_open && ctu_serial_of[block_ctu] < oldest)
        oldest = ctu_serial_of[block_ctu];
      if (ctu_serial - oldest < CTU_SLOTS)
        break;
      clk_cycles(64);
    end
  endtask

  task automatic make_ctu();
    int ctu;
    wait_slot_free();
    if (ctu_count >= MAX_CTUS)
      fail("bench sequence error: too many CTUs in one session");
    ctu                = ctu_count;
    ctu_slot[ctu]      = ctu_serial % CTU_SLOTS;
    ctu_serial_of[ctu] = ctu_serial;
    ctu_serial++;
    ctu_count++;
    make_ctu_data(ctu_slot[ctu], gen_kind);
    ref_plan.push_back(ctu);
    src_plan.push_back(ctu);
    gen_ctu = ctu;
  endtask

  function automatic void first_position(input int mode, input int bx, input int by, output int ax, output int ay);
    case (mode)
      MODE_FIRSTEDGE: begin
        ax = pick(gen_state, 0, 1) ? pick(gen_state, 0, 3) : pick(gen_state, 101, 105);
        ay = pick(gen_state, 0, 1) ? pick(gen_state, 0, 3) : pick(gen_state, 69, 73);
        if (pick(gen_state, 0, 2) == 0)
          ax = clamp(16 * bx + 29 + pick(gen_state, -6, 6), 4, 100);
      end
      MODE_EDGE: begin
        ax = pick_of(gen_state, '{-6, -1, 0, 2, 4, 60, 100, 103, 105, 106, 112});
        ay = pick_of(gen_state, '{-6, -1, 0, 3, 4, 40, 68, 71, 73, 74, 80});
      end
      MODE_OUTSIDE, MODE_SKIPS: begin
        ax = pick_of(gen_state, '{-5, -2, 110, 108});
        ay = clamp(16 * by + 13 + pick(gen_state, -6, 6), 4, 68);
      end
      default: begin
        ax = clamp(16 * bx + 29 + pick(gen_state, -10, 10), 4, 100);
        ay = clamp(16 * by + 13 + pick(gen_state, -8, 8), 4, 68);
      end
    endcase
  endfunction

  function automatic void make_block(input int ctu, input int bx, input int by, input int count, input int mode,
                                     input bit is_end, input int first_gap, input int other_gap, input int token);
    cand_item_t item;
    candidate_t c;
    candidate_t previous;
    int         wx [2];
    int         wy [2];
    int         ax;
    int         ay;
    int         inside_a;
    int         inside_b;
    int         phase_x;
    int         phase_y;

    inside_a = (count > 1) ? pick(gen_state, 1, count - 1) : 0;
    inside_b = (count > 1) ? pick(gen_state, 1, count - 1) : 0;
    for (int i = 0; i < count; i++) begin
      c.first       = (i == 0);
      c.last        = (i == count - 1);
      c.last_of_ctu = is_end && (i == count - 1);
      c.bx          = bx;
      c.by          = by;
      c.tag         = tag_serial % 256;
      c.context_id  = pick(gen_state, 0, 255);
      c.filter_set  = pick(gen_state, 0, 3);
      c.mv_rate     = pick(gen_state, 0, 2000);
      tag_serial++;
      for (int list = 0; list < 2; list++) begin
        if (i == 0) begin
          first_position(mode, bx, by, ax, ay);
          wx[list] = clamp(ax - 4, 0, 96);
          wy[list] = clamp(ay - 4, 0, 64);
        end else begin
          case (mode)
            MODE_EDGE: begin
              ax = wx[list] + pick_of(gen_state, '{-1, 0, 1, 5, 8, 9, 10});
              ay = wy[list] + pick_of(gen_state, '{-1, 0, 1, 5, 8, 9, 10});
            end
            MODE_OUTSIDE: begin
              ax = wx[list] + pick_of(gen_state, '{-3, -1, 10, 12});
              ay = wy[list] + pick(gen_state, 0, 9);
            end
            MODE_SKIPS: begin
              ax = wx[list] + ((i == inside_a || i == inside_b) ? pick(gen_state, 0, 9) : 10 + pick(gen_state, 0, 3));
              ay = wy[list] + pick(gen_state, 0, 9);
            end
            default: begin
              ax = wx[list] + pick(gen_state, 0, 9);
              ay = wy[list] + pick(gen_state, 0, 9);
            end
          endcase
        end
        phase_x = pick(gen_state, 0, 15);
        phase_y = pick(gen_state, 0, 15);
        place(c, list, bx, by, ax, ay, phase_x, phase_y);
      end

      case (mode)
        MODE_EDGE: begin
          if (i != 0) begin
            c.bx = pick(gen_state, 0, 3);
            c.by = pick(gen_state, 0, 3);
          end
          case (pick(gen_state, 0, 9))
            0: c.mvx[0] = -8192;
            1: c.mvy[1] = 8191;
            2: c.mv_rate = 32767;
            3: c.mv_rate = 0;
            default: ;
          endcase
        end
        MODE_PHASES: begin
          c.mvx[0]     = (c.mvx[0] & ~15) | (sweep % 16);
          c.mvy[0]     = (c.mvy[0] & ~15) | ((7 * sweep + 3) % 16);
          c.mvx[1]     = (c.mvx[1] & ~15) | ((5 * sweep + 1) % 16);
          c.mvy[1]     = (c.mvy[1] & ~15) | ((3 * sweep + 11) % 16);
          c.filter_set = (sweep / 16) % 4;
          c.mv_rate    = (sweep % 3 == 0) ? 32767 : ((sweep % 3 == 1) ? 0 : c.mv_rate);
          sweep++;
        end
        MODE_TIES: begin
          if (i % 2 == 1) begin
            c.mvx        = previous.mvx;
            c.mvy        = previous.mvy;
            c.filter_set = previous.filter_set;
            c.mv_rate    = previous.mv_rate;
          end
        end
        default: ;
      endcase
      previous   = c;
      item.cand  = c;
      item.ctu   = ctu;
      item.gap   = (i == 0) ? first_gap : other_gap;
      item.token = token;
      cand_plan.push_back(item);
    end
  endfunction

  initial begin
    forever begin
      wait (gen_op != 0);
      if (gen_op == 1)
        make_ctu();
      else if (gen_op == 3)
        make_ctu_data(0, gen_kind);
      else
        make_block(gen_ctu, gen_bx, gen_by, gen_count, gen_mode, gen_end, gen_first_gap, gen_other_gap,
                   gen_token);
      gen_op = 0;
    end
  end

  // One CTU of blocks in raster order, the last one ending the CTU.
  task automatic add_traffic(input int kind, input int blocks, input int low_count, input int high_count,
                             input int mode, input int first_gap = 0, input int other_gap = 0);
    int ctu;
    add_ctu(kind, ctu);
    for (int b = 0; b < blocks; b++)
      add_block(ctu, b % 4, (b / 4) % 4, pick(gen_state, low_count, high_count), mode, b == blocks - 1,
                first_gap, other_gap);
  endtask

  // A block at a random position, with random gaps up to the limits given.
  task automatic add_random_block(input int ctu, input int low_count, input int high_count, input int mode,
                                  input bit is_end, input int first_gap_limit, input int other_gap_limit);
    int bx;
    int by;
    int count;
    int first_gap;
    int other_gap;
    bx        = pick(gen_state, 0, 3);
    by        = pick(gen_state, 0, 3);
    count     = pick(gen_state, low_count, high_count);
    first_gap = pick(gen_state, 0, first_gap_limit);
    other_gap = pick(gen_state, 0, other_gap_limit);
    add_block(ctu, bx, by, count, mode, is_end, first_gap, other_gap);
  endtask

  function automatic bit traffic_idle();
    return cand_plan.size() == 0 && !block_open && expect_q.size() == 0 && ref_plan.size() == 0
           && src_plan.size() == 0;
  endfunction

  task automatic wait_idle();
    while (!traffic_idle())
      @(posedge clk);
  endtask

  task automatic wait_blocks(int count);
    while (blocks_closed < count)
      @(posedge clk);
  endtask

  function automatic config_t random_config(int style);
    config_t c;
    for (int j = 0; j < 5; j++) begin
      c.w1[j]   = pick(gen_state, -8, 24);
      c.rate[j] = pick(gen_state, 0, 600);
    end
    c.filter_set      = pick(gen_state, 0, 3);
    c.filter_override = pick(gen_state, 0, 3) == 0;
    case (style)
      1: begin
        c.w1   = '{-32, 31, 0, 16, -1};
        c.rate = '{4095, 0, 4095, 1, 2048};
      end
      2: begin
        c.w1   = '{7, 7, 7, 7, 7};
        c.rate = '{100, 100, 100, 100, 100};
      end
      3: c.filter_override = 1'b1;
      default: ;
    endcase
    return c;
  endfunction

  // ---- run start and end ---------------------------------------------------

  task automatic start_up();
    repeat (4) @(posedge pclk);
    #(3.3);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    #(0.55 * clk_period_ns);
    rst_n = 1'b1;
    wait_core_up();
    wait_apb_up();
  endtask

  task automatic finish_run();
    res_hold    = 1'b0;
    res_percent = 100;
    wait_idle();
    clk_cycles(300);
    if (expect_q.size() != 0)
      fail($sformatf("%0d results missing", expect_q.size()));
    if (checked_gates != 1 + core_resets)
      fail($sformatf("gates checked %0d times for %0d core resets and power-on", checked_gates,
                     core_resets));
    print_summary();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ---- model cross-check ---------------------------------------------------

  // The bench packs words from the interface specification itself, and the
  // model's helpers are compared with it.
  task automatic self_check();
    candidate_t c;
    gen_kind = DATA_SMOOTH;
    gen_op   = 3;
    wait (gen_op == 0);
    load_model_arrays(0);
    for (int k = 0; k < 1024; k += 97)
      if (ref_word(0, k) !== bpr_model_pkg::ref_beat(model_window, k / 512, k % 512))
        fail($sformatf("reference beat %0d differs between bench and model", k));
    for (int k = 0; k < 512; k += 31)
      if (src_word(0, k) !== bpr_model_pkg::src_beat(model_source, k))
        fail($sformatf("source beat %0d differs between bench and model", k));
    for (int k = 0; k < 16; k++) begin
      c.tag         = pick(gen_state, 0, 255);
      c.first       = k[0];
      c.last        = k[1];
      c.last_of_ctu = k[2];
      c.bx          = pick(gen_state, 0, 3);
      c.by          = pick(gen_state, 0, 3);
      for (int list = 0; list < 2; list++) begin
        c.mvx[list] = pick(gen_state, -8192, 8191);
        c.mvy[list] = pick(gen_state, -8192, 8191);
      end
      c.filter_set  = pick(gen_state, 0, 3);
      c.mv_rate     = pick(gen_state, 0, 32767);
      c.context_id  = pick(gen_state, 0, 255);
      if (pack_candidate(c) !== bpr_model_pkg::pack_candidate(c))
        fail("candidate word differs between bench and model");
    end
  endtask

  // ---- cases ---------------------------------------------------------------

  localparam int HELD_GAPS [2] = '{0, 300};

  // Configuration that differs from c in every register
  function automatic config_t config_apart(config_t c);
    config_t next;
    bit      same;
    do begin
      next = random_config(0);
      same = 1'b0;
      for (int i = 0; i < 5; i++)
        same |= register_word(next, i) == register_word(c, i);
    end while (same);
    return next;
  endfunction

  // Commit written during the fetch after rst_n. rst_n is low for exactly
  // three clk periods, and the write completes from 0.5 to 85.75 ns after
  // the release, in steps of 2.75 ns that move the release across the pclk
  // period. COMMIT must read 1 after the write, and the block that follows
  // must use the new configuration.
  task automatic commit_in_fetch();
    logic [31:0] value;
    real         done_after;
    real         edge_ns;
    real         release_ns;
    int          edges;
    int          ctu;

    for (int point = 0; point < 32; point++) begin
      wait_idle();
      write_config(config_apart(config_from(working)));
      done_after = 0.5 + 2.75 * point;
      edges      = int'($floor(done_after / 10.0)) + 2;
      pclk_sync();
      edge_ns    = $realtime - pclk_drive_ns;
      release_ns = edge_ns + 10.0 * edges - done_after;
      commit_race_next = 1'b1;
      fork
        begin
          #(release_ns - 3.0 * clk_period_ns - $realtime);
          rst_n = 1'b0;
          core_resets++;
          #(3.0 * clk_period_ns);
          rst_n = 1'b1;
        end
        begin
          repeat (edges - 2)
            pclk_sync();
          reg_write(ADDR_COMMIT, 32'h1, 1'b1);
        end
      join
      reg_read(ADDR_COMMIT, value);
      if (!value[0])
        fail($sformatf("COMMIT reads 0 after a commit written %0.2f ns after rst_n was released", done_after));
      add_ctu(DATA_SMOOTH, ctu);
      add_block(ctu, point % 4, (point / 4) % 4, 2, MODE_INSIDE, 1'b1);
      commit_wait();
    end
    wait_idle();
  endtask

  // Candidates with res_ready low: two lone blocks, then a block of forty
  // that fills the cost buffers, once back to back and once spaced so that
  // each candidate finds the engines idle. res_ready rises once no
  // candidate has been taken for 2000 cycles.
  task automatic results_held();
    int ctu;
    int count;
    int since;
    foreach (HELD_GAPS[k]) begin
      res_hold = 1'b1;
      add_ctu(DATA_SMOOTH, ctu);
      add_block(ctu, 0, 0, 1, MODE_INSIDE, 1'b0);
      add_block(ctu, 1, 0, 1, MODE_INSIDE, 1'b0);
      add_block(ctu, 2, 0, 40, MODE_INSIDE, 1'b1, 0, HELD_GAPS[k]);
      while (ctu_accepted[ctu] == 0)
        @(posedge clk);
      count = 0;
      since = 0;
      while (cand_plan.size() != 0 && since < 2000) begin
        @(posedge clk);
        since = (accepted_count == count) ? since + 1 : 0;
        count = accepted_count;
      end
      res_hold = 1'b0;
      wait_idle();
    end
  endtask

  // rst_n pulses during the status snapshot crossing. Each commit flips the
  // active bank, so the snapshot differs from the one a core reset would
  // load, and the pulse then steps through the snapshot period. The commit
  // comes 200 ns after the previous pulse, well after the fetch.
  task automatic snapshot_resets();
    real phases [4] = '{0.15, 0.4, 0.65, 0.9};
    for (int pulse = 0; pulse < 48; pulse++) begin
      #(200.0);
      reg_write(ADDR_COMMIT, 32'h1);
      commit_wait();
      #(1.3 * pulse);
      core_reset_assert(phases[(pulse + seed) % 4]);
      core_reset_release(phases[(pulse / 4 + seed) % 4]);
    end
    #(200.0);
  endtask

  // ---- runs ----------------------------------------------------------------

  task automatic run_workload();
    logic [31:0] value;
    real     pair_cycles;
    real     worst;
    int      start_cycle;
    real     start_ns;

    start_up();
    start_cycle = session_start_cycle;
    start_ns    = $realtime;
    for (int k = 0; k < 2; k++)
      add_traffic(DATA_SMOOTH, 16, 8, 8, MODE_INSIDE);
    while (firsts_seen < 4)
      @(posedge clk);
    for (int k = 0; k < 4; k++)
      reg_read(ADDR_STATUS1, value);
    if (checked_busy == 0)
      fail("STATUS1 never showed a busy engine during the workload");
    wait_idle();

    worst = 0.0;
    for (int k = 0; k < 2; k++) begin
      if (ctu_accepted[k] != 128)
        fail($sformatf("CTU %0d accepted %0d candidates", k, ctu_accepted[k]));
      pair_cycles = 4.0 * real'(ctu_last[k] - ctu_ninth[k]) / real'(ctu_accepted[k] - 9);
      $display("CTU %0d: candidates 9 to %0d accepted in %0d cycles, pair cycles %0.2f", k, ctu_accepted[k],
               ctu_last[k] - ctu_ninth[k], pair_cycles);
      if (pair_cycles > worst)
        worst = pair_cycles;
    end
    $display("FIGURE samples_per_cycle %0d", SAMPLES_PER_CYCLE);
    $display("FIGURE pair_cycles %0.2f", worst);
    $display("FIGURE system_cycles_per_candidate %0.2f", real'(last_result_cycle - start_cycle) / 256.0);
    $display("FIGURE cycles %0d", last_result_cycle - start_cycle);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (worst > 368.0 / real'(SAMPLES_PER_CYCLE))
      fail($sformatf("pair cycles %0.2f above the goal of %0.2f", worst, 368.0 / real'(SAMPLES_PER_CYCLE)));
    status_quiet_check();
  endtask

  task automatic run_fill_race();
    int ctu;
    start_up();
    junk_when_idle = 1'b1;

    // first candidates on idle engines
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 16; b++)
      add_block(ctu, b % 4, b / 4, pick(gen_state, 1, 2), (b % 2) ? MODE_FIRSTEDGE : MODE_INSIDE, b == 15, 320);

    // blocks back to back
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 16; b++)
      add_block(ctu, (b * 3) % 4, (b / 4 + b) % 4, 2, (b % 3 == 0) ? MODE_FIRSTEDGE : MODE_INSIDE, b == 15);
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 16; b++)
      add_block(ctu, b % 4, (b / 4 + 1) % 4, 1, (b % 2) ? MODE_FIRSTEDGE : MODE_INSIDE, b == 15);
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 12; b++)
      add_block(ctu, b % 4, (b + b / 4) % 4, (b % 3 == 0) ? 8 : 1,
                (b % 2) ? MODE_FIRSTEDGE : MODE_INSIDE, b == 11);
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 12; b++)
      add_random_block(ctu, 1, 4, MODE_FIRSTEDGE, b == 11, 120, 20);
    res_percent = 60;
    wait_idle();
    status_quiet_check();
  endtask

  task automatic run_ctu_change();
    int ctu;
    start_up();
    junk_when_idle = 1'b1;
    ref_percent    = 85;

    // reference stalled before its last beat
    ref_pause_ctu  = 1;
    ref_pause_beat = REF_BEATS_CTU - 1;
    ref_pause_left = 5;

    add_traffic(DATA_SMOOTH, 1, 1, 1, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 3, 1, 1, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 16, 1, 1, MODE_FIRSTEDGE);
    add_traffic(DATA_SMOOTH, 1, 3, 3, MODE_INSIDE);

    // source stalled behind the reference
    src_pause_ctu    = 4;
    src_pause_beat   = 100;
    src_pause_cycles = 600;
    src_pause_state  = 0;
    add_traffic(DATA_SMOOTH, 2, 2, 2, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 1, 1, 1, MODE_INSIDE);
    wait_idle();
    if (ref_pause_left != 0)
      fail("the reference stall never took place");
    if (src_pause_state <= src_pause_cycles)
      fail("the source stall never took place");
    status_quiet_check();
  endtask

  task automatic run_config();
    config_t     c;
    config_t     held;
    int          ctu;
    int          base;
    logic [31:0] value;

    start_up();
    commit_config(random_config(0));

    // commits at block boundaries
    res_percent = 40;
    add_traffic(DATA_SMOOTH, 16, 2, 2, MODE_INSIDE);
    for (int k = 0; k < 6; k++) begin
      c = random_config(k == 2 ? 2 : (k == 4 ? 3 : 0));
      write_config(c);
      wait_blocks(2 + 2 * k);
      repeat (k % 3)
        pclk_sync();
      reg_write(ADDR_COMMIT, 32'h1);
      reg_write(ADDR_WEIGHTS, next_random(gen_state));
      reg_write(ADDR_RATE01, next_random(gen_state));
      reg_write(ADDR_FILTER, next_random(gen_state));
      commit_wait();
    end
    wait_idle();
    res_percent = 100;
    status_quiet_check();

    // commit waiting for its bank
    res_hold = 1'b1;
    base     = blocks_closed;
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 9; b++)
      add_block(ctu, b % 4, b / 4, (b % 2) + 1, MODE_INSIDE, b == 8, 0, 0, (b < 3) ? 0 : (b - 1) / 2);
    wait_blocks(base + 3);
    commit_config(random_config(0));
    cand_token = 1;
    wait_blocks(base + 5);
    held = random_config(0);
    write_config(held);
    reg_write(ADDR_COMMIT, 32'h1);
    commit_state = COMMIT_HELD;
    epoch_high   = epoch_low;
    for (int k = 0; k < 3; k++) begin
      #(500.0);
      reg_expect(ADDR_COMMIT, 32'h1);
    end
    write_config(random_config(0));
    reg_write(ADDR_COMMIT, 32'h1);
    reg_expect(ADDR_COMMIT, 32'h1);
    cand_token = 2;
    wait_blocks(base + 7);
    #(300.0);
    reg_expect(ADDR_COMMIT, 32'h1);

    // presetn with a waiting commit
    apb_reset_assert(0.35);
    repeat (5)
      @(posedge pclk);
    apb_reset_release(0.6);
    wait_apb_up();
    reg_expect(ADDR_COMMIT, 32'h0, 1'b1);
    reg_expect(ADDR_WEIGHTS, register_word(reset_config(), 0));
    res_hold   = 1'b0;
    cand_token = 3;
    wait_idle();
    commit_config(random_config(0));
    status_quiet_check();

    // presetn with a commit pending
    res_percent = 70;
    base        = blocks_closed;
    add_traffic(DATA_SMOOTH, 16, 2, 3, MODE_INSIDE);
    for (int k = 0; k < 3; k++) begin
      write_config(random_config(k));
      wait_blocks(base + 3 + 4 * k);
      reg_write(ADDR_COMMIT, 32'h1);
      repeat (k)
        pclk_sync();
      apb_reset_assert(0.2 + 0.3 * k);
      repeat (4)
        @(posedge pclk);
      apb_reset_release(0.5);
      wait_apb_up();
      reg_expect(ADDR_COMMIT, 32'h0, 1'b1);
      commit_config(random_config(0));
    end
    wait_idle();
    status_quiet_check();
  endtask

  task automatic run_config_reset();
    config_t     c;
    int          ctu;
    real         release_ns;
    real         offsets [5] = '{-25.0, -6.0, 3.0, 12.0, 30.0};

    start_up();
    commit_config(random_config(0));

    // rst_n after partial writes
    add_traffic(DATA_SMOOTH, 4, 2, 2, MODE_INSIDE);
    wait_blocks(2);
    c = random_config(0);
    reg_write(ADDR_WEIGHTS, register_word(c, 0));
    reg_write(ADDR_RATE01, register_word(c, 1));
    core_reset_assert(0.4);
    add_traffic(DATA_SMOOTH, 4, 2, 2, MODE_INSIDE);
    clk_cycles(20);
    core_reset_release(0.7);
    wait_idle();

    // commit as rst_n ends
    for (int k = 0; k < 5; k++) begin
      write_config(random_config(k % 4));
      core_reset_assert(0.3 + 0.1 * k);
      add_traffic(DATA_SMOOTH, 3, 1, 2, MODE_INSIDE);
      release_ns = $realtime + 40.0;
      fork
        begin
          #(release_ns - $realtime);
          core_reset_release(0.5);
        end
        begin
          #(release_ns + offsets[k] - $realtime);
          commit_race_next = 1'b1;
          reg_write(ADDR_COMMIT, 32'h1);
        end
      join
      commit_wait();
      wait_idle();
      commit_config(random_config(0));
      add_traffic(DATA_SMOOTH, 2, 1, 2, MODE_INSIDE);
      wait_idle();
    end

    // presetn, then rst_n
    write_config(random_config(3));
    add_traffic(DATA_SMOOTH, 6, 1, 3, MODE_INSIDE);
    wait_blocks(2);
    reg_write(ADDR_COMMIT, 32'h1);
    apb_reset_assert(0.5);
    repeat (4)
      @(posedge pclk);
    apb_reset_release(0.5);
    wait_apb_up();
    reg_expect(ADDR_COMMIT, 32'h0, 1'b1);
    wait_idle();
    core_reset_assert(0.6);
    add_traffic(DATA_SMOOTH, 3, 1, 3, MODE_INSIDE);
    clk_cycles(12);
    core_reset_release(0.2);
    wait_idle();
    commit_config(random_config(0));
    add_traffic(DATA_SMOOTH, 2, 2, 2, MODE_INSIDE);
    wait_idle();

    commit_in_fetch();
    status_quiet_check();
  endtask

  // The same CTU and lone candidate are offered after each pulse, and the
  // pulse steps back from the cycle at which the block's result appeared
  // when no reset came. Nothing from before a pulse may leave after it.
  task automatic short_resets(input int first_back, input int last_back);
    int unsigned saved;
    int          latency;
    int          base;
    int          target;

    wait_idle();
    ref_percent = 100;
    src_percent = 100;
    res_percent = 100;
    saved       = gen_state;
    add_traffic(DATA_SMOOTH, 1, 1, 1, MODE_INSIDE);
    wait_idle();
    latency = last_result_cycle - last_first_cycle;
    for (int back = first_back; back <= last_back; back++) begin
      gen_state = saved;
      base      = firsts_seen;
      add_traffic(DATA_SMOOTH, 1, 1, 1, MODE_INSIDE);
      while (firsts_seen == base)
        @(posedge clk);
      target = last_first_cycle + latency - back;
      while (cycle < target)
        @(posedge clk);
      if (expect_q.size() != 1)
        fail($sformatf("result out more than %0d cycles early, before the reset pulse", back));
      core_reset_pulse(0.4);
      clk_cycles(40);
      if (result_count != 0 || expect_q.size() != 0)
        fail($sformatf("block result not dropped by a one-cycle reset %0d cycles before it", back));
    end
  endtask

  task automatic run_reset_core();
    real phases [3] = '{0.3, 0.55, 0.9};
    int  kind;
    int  target;
    int  base;
    int  ctu;

    start_up();
    commit_config(random_config(0));
    junk_when_idle = 1'b1;
    add_traffic(DATA_SMOOTH, 16, 1, 4, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 6, 1, 3, MODE_FIRSTEDGE);
    for (int s = 0; s < 5; s++) begin
      kind        = (s + seed) % 4;
      ref_percent = 80;
      src_percent = 80;
      res_percent = 70;
      case (kind)
        0: begin
          // during a refill
          target = pick(gen_state, 1, 1000);
          if (pick(gen_state, 0, 1) == 0) begin
            while (ref_done[0] < target)
              @(posedge clk);
          end else begin
            while (ref_done[1] < target && !traffic_idle())
              @(posedge clk);
          end
        end
        1: begin
          // during a block, engines busy
          target = pick(gen_state, 2, 8);
          while (!(firsts_seen >= target && block_open && block_cands.size() >= 2) && !traffic_idle())
            @(posedge clk);
          clk_cycles(pick(gen_state, 0, 40));
        end
        2: begin
          // results pending behind back-pressure
          res_hold = 1'b1;
          base     = blocks_closed;
          while (blocks_closed < base + 3 && cand_plan.size() != 0)
            @(posedge clk);
          clk_cycles(pick(gen_state, 0, 60));
        end
        default: begin
          // right after a first candidate, while its fill runs
          base = firsts_seen;
          while (firsts_seen == base && !traffic_idle())
            @(posedge clk);
          clk_cycles(pick(gen_state, 0, 8));
        end
      endcase
      core_reset_assert(phases[(s + seed) % 3]);
      res_hold = 1'b0;
      clk_cycles(pick(gen_state, 3, 30));
      add_traffic(DATA_SMOOTH, 16, 1, 4, MODE_INSIDE);
      add_traffic(DATA_SMOOTH, 5, 1, 3, MODE_FIRSTEDGE);
      core_reset_release(phases[(s + seed + 1) % 3]);
      reg_expect(ADDR_WEIGHTS, working[0]);
    end

    // One-cycle resets from one to sixteen cycles before a result.
    short_resets(1, 16);
    wait_idle();

    // rst_n while cand_ready is high
    add_ctu(DATA_SMOOTH, ctu);
    do begin
      @(posedge clk);
      #(0.5 * clk_period_ns);
    end while (!cand_ready);
    rst_n = 1'b0;
    core_resets++;
    clk_cycles(6);
    core_reset_release(0.3);
    wait_core_up();

    snapshot_resets();
    status_quiet_check();
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;

    start_up();
    commit_config(random_config(0));
    res_percent = 80;
    add_traffic(DATA_SMOOTH, 16, 1, 3, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 16, 1, 3, MODE_INSIDE);
    add_traffic(DATA_SMOOTH, 16, 1, 3, MODE_INSIDE);
    #(2000.0);
    for (int o = 0; o < 6; o++) begin
      reg_write(ADDR_RATE23, next_random(gen_state));
      apb_reset_assert(0.15 + 0.13 * o);
      if (o < 3) begin
        // access held across the reset
        fork
          begin
            repeat (o)
              pclk_sync();
            case (o)
              0: reg_read(ADDR_WEIGHTS, value);
              1: reg_write(ADDR_RATE01, next_random(gen_state));
              default: reg_expect(ADDR_STATUS0, 32'h0);
            endcase
          end
          begin
            repeat (4 + o)
              @(posedge pclk);
            apb_reset_release(0.4);
          end
        join
      end else begin
        // access in the first cycle out of reset
        repeat (o)
          @(posedge pclk);
        apb_reset_release(0.1 * o);
        wait_apb_up();
        case (o)
          3: reg_expect(ADDR_STATUS0, 32'h0, 1'b1);
          4: reg_write(ADDR_FILTER, 32'h5, 1'b1);
          default: reg_expect(ADDR_WEIGHTS, register_word(reset_config(), 0), 1'b1);
        endcase
      end
      for (int i = 0; i < 5; i++)
        reg_read(ADDR_WEIGHTS + 12'(4 * i), value);
      reg_read(ADDR_STATUS1, value);
      #(1500.0);
      reg_read(ADDR_STATUS0, value);
      if (value == 0 && accepted_count != 0)
        fail("STATUS0 still zero long after the APB reset");
    end
    commit_config(random_config(0));
    add_traffic(DATA_SMOOTH, 4, 2, 2, MODE_INSIDE);
    wait_idle();
    status_quiet_check();
  endtask

  task automatic run_edges();
    int ctu;
    start_up();
    commit_config(random_config(1));
    res_percent    = 50;
    junk_when_idle = 1'b1;

    // full-scale samples at every phase
    add_traffic(DATA_BINARY, 8, 8, 8, MODE_PHASES);

    // vectors beyond the window edges
    add_ctu(DATA_SMOOTH, ctu);
    for (int b = 0; b < 16; b++)
      case (b)
        5: add_block(ctu, 1, 1, 3, MODE_OUTSIDE, 1'b0);
        9: add_block(ctu, 2, 2, 35, MODE_SKIPS, 1'b0);
        12: add_block(ctu, 3, 0, 6, MODE_TIES, 1'b0);
        default: add_block(ctu, b % 4, b / 4, pick(gen_state, 2, 7), MODE_EDGE, b == 15);
      endcase

    // zero costs and ties everywhere
    add_traffic(DATA_FLAT, 4, 4, 4, MODE_INSIDE);
    wait_idle();
    commit_config(random_config(2));
    add_traffic(DATA_SMOOTH, 4, 4, 6, MODE_TIES);
    add_traffic(DATA_FLAT, 2, 3, 3, MODE_INSIDE);
    wait_idle();
    commit_config(random_config(3));
    add_traffic(DATA_BINARY, 4, 8, 8, MODE_PHASES);
    add_traffic(DATA_SMOOTH, 8, 2, 6, MODE_EDGE);
    wait_idle();
    status_quiet_check();
  endtask

  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [11:0] unmapped [8] = '{12'h020, 12'h024, 12'h100, 12'hFFC, 12'h7F0, 12'h001, 12'h016, 12'h800};

    start_up();

    // reset values
    reg_expect(ADDR_WEIGHTS, register_word(reset_config(), 0), 1'b1);
    for (int i = 1; i < 5; i++)
      reg_expect(ADDR_WEIGHTS + 12'(4 * i), 32'h0);
    reg_expect(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_STATUS0, 32'h0);
    reg_read(ADDR_STATUS1, value);
    if (value[19:0] != 0 || value[31:21] != 0)
      fail($sformatf("STATUS1 0x%08h after reset", value));

    // read-back
    for (int i = 0; i < 5; i++) begin
      reg_write(ADDR_WEIGHTS + 12'(4 * i), 32'hFFFF_FFFF);
      reg_read(ADDR_WEIGHTS + 12'(4 * i), value);
      reg_write(ADDR_WEIGHTS + 12'(4 * i), 32'h0);
      reg_read(ADDR_WEIGHTS + 12'(4 * i), value);
      pattern = next_random(gen_state);
      reg_write(ADDR_WEIGHTS + 12'(4 * i), pattern);
      reg_read(ADDR_WEIGHTS + 12'(4 * i), value);
    end
    reg_write(ADDR_COMMIT, 32'hFFFF_FFFE);
    reg_expect(ADDR_COMMIT, 32'h0);

    // errors
    reg_write(ADDR_STATUS0, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS1, 32'hFFFF_FFFF);
    reg_expect(ADDR_STATUS0, 32'h0);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], value);
      reg_write(unmapped[i], next_random(gen_state));
    end
    for (int i = 0; i < 5; i++)
      reg_read(ADDR_WEIGHTS + 12'(4 * i), value);

    // presetn with apb_pslverr held from an error, then an access in the
    // first cycle after it
    reg_read(unmapped[0], value);
    apb_reset_assert(0.7);
    repeat (4)
      @(posedge pclk);
    apb_reset_release(0.2);
    wait_apb_up();
    reg_write(ADDR_FILTER, 32'h6, 1'b1);
    reg_read(ADDR_FILTER, value);
    apb_reset_assert(0.1);
    repeat (3)
      @(posedge pclk);
    apb_reset_release(0.9);
    wait_apb_up();
    reg_expect(ADDR_WEIGHTS, register_word(reset_config(), 0), 1'b1);
    for (int i = 1; i < 5; i++)
      reg_expect(ADDR_WEIGHTS + 12'(4 * i), 32'h0);

    // the registers drive the core
    commit_config(random_config(3));
    add_traffic(DATA_SMOOTH, 3, 2, 3, MODE_INSIDE);
    wait_idle();
    status_quiet_check();
    reg_write(ADDR_STATUS1, 32'h0);
    reg_expect(ADDR_STATUS0, {16'(result_count), 16'(accepted_count)});
  endtask

  task automatic run_mixed();
    int      modes [5] = '{MODE_INSIDE, MODE_FIRSTEDGE, MODE_EDGE, MODE_TIES, MODE_PHASES};
    int      ctu;
    int      blocks;
    config_t configs [4];
    real     delays [4];

    start_up();
    junk_when_idle = 1'b1;
    for (int k = 0; k < 4; k++) begin
      configs[k] = random_config(pick(gen_state, 0, 3));
      delays[k]  = real'(pick(gen_state, 500, 3000));
    end
    fork
      begin
        for (int k = 0; k < 6; k++) begin
          ref_percent = pick(gen_state, 50, 100);
          src_percent = pick(gen_state, 50, 100);
          res_percent = pick(gen_state, 30, 100);
          add_ctu(pick(gen_state, 0, 5) == 0 ? DATA_BINARY : DATA_SMOOTH, ctu);
          blocks = pick(gen_state, 1, 16);
          for (int b = 0; b < blocks; b++)
            add_random_block(ctu, 1, 8, modes[pick(gen_state, 0, 4)], b == blocks - 1, 200, 40);
          while (ctu_serial - ctu_serial_of[cand_ctu] > 2)
            clk_cycles(50);
        end
      end
      begin
        for (int k = 0; k < 4; k++) begin
          #(delays[k]);
          commit_config(configs[k]);
        end
      end
    join
    wait_idle();
    status_quiet_check();
  endtask

  task automatic run_dispatch();
    int          ctu;
    int unsigned probe_state;
    int unsigned resume_state;
    int          latency [4];

    start_up();
    junk_when_idle = 1'b1;

    // The same lone first candidate goes to each engine in turn. A block of
    // e candidates holds engines 0 to e-1, so the probe block after it goes
    // to engine e. The probe's block number is even, so that it always fills
    // window buffer 0, and every engine must then take the same number of
    // cycles from its acceptance to its result.
    probe_state = next_random(gen_state);
    for (int e = 0; e < 4; e++) begin
      add_ctu(DATA_SMOOTH, ctu);
      if ((block_index + ((e != 0) ? 1 : 0)) % 2 != 0)
        add_block(ctu, 3, 3, 1, MODE_INSIDE, 1'b0);
      wait_idle();
      if (e != 0)
        add_block(ctu, 0, 0, e, MODE_INSIDE, 1'b0);
      resume_state = gen_state;
      gen_state    = probe_state;
      add_block(ctu, 2, 1, 1, MODE_INSIDE, 1'b1);
      gen_state    = resume_state;
      wait_idle();
      latency[e] = last_result_cycle - last_first_cycle;
    end
    $display("Lone first candidate to its result: %0d, %0d, %0d and %0d cycles on engines 0 to 3",
             latency[0], latency[1], latency[2], latency[3]);
    for (int e = 1; e < 4; e++)
      if (latency[e] != latency[0])
        fail($sformatf("lone first candidate took %0d cycles to its result on engine %0d, %0d on engine 0",
                       latency[e], e, latency[0]));

    // Ten candidates eight cycles apart fill every engine and descriptor
    // slot and leave two waiting. The next block's buffer was freed when the
    // result of the block two back left, so only the pacing registers may
    // delay its first candidate.
    for (int parity = 0; parity < 2; parity++) begin
      add_ctu(DATA_SMOOTH, ctu);
      if (block_index % 2 != parity)
        add_block(ctu, 3, 3, 1, MODE_INSIDE, 1'b0);
      wait_idle();
      add_block(ctu, 1, 2, 10, MODE_INSIDE, 1'b0, 0, 8);
      add_block(ctu, 2, 2, 1, MODE_INSIDE, 1'b1);
      wait_idle();
      if (first_delay > PROMPT_CYCLES)
        fail($sformatf("first candidate accepted %0d cycles after the last one, with its buffer free",
                       first_delay));
    end

    results_held();
    status_quiet_check();
  endtask

  task automatic run_cases(string name);
    start_up();
    commit_config(random_config(0));
    case (name)
      "commit_in_fetch": commit_in_fetch();
      "results_held":    results_held();
      "snapshot_resets": snapshot_resets();
      default:           fail($sformatf("unknown case %s", name));
    endcase
  endtask

  // ---- main ----------------------------------------------------------------

  initial begin
    read_settings();
    gen_state   = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    drive_state = 32'h2545_F491 ^ (seed * 32'hC2B2_AE35);
    apb_state   = 32'h1B87_3593 ^ (seed * 32'h27D4_EB2F);
    for (int i = 0; i < test_name.len(); i++)
      gen_state = (gen_state ^ test_name[i]) * 32'h0100_0193;
    if (gen_state == 0)
      gen_state = 1;
    for (int i = 0; i < 5; i++)
      shadow[i] = register_word(reset_config(), i);
    void'(new_epoch(reset_config()));
    #(0.003);
    self_check();
    case (test_name)
      "workload":     run_workload();
      "fill_race":    run_fill_race();
      "ctu_change":   run_ctu_change();
      "config":       run_config();
      "config_reset": run_config_reset();
      "reset_core":   run_reset_core();
      "reset_apb":    run_reset_apb();
      "edges":        run_edges();
      "apb":          run_apb();
      "mixed":        run_mixed();
      "dispatch":     run_dispatch();
      "commit_in_fetch", "results_held", "snapshot_resets":
                      run_cases(test_name);
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // ---- watchdog ------------------------------------------------------------

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > run_limit_ns)
        fail($sformatf("run still going after %0.0f ns", run_limit_ns));
    end
  end

endmodule
