// ----------------------------------------------------------------------------
// bpr_engine_tb.sv
// Self-checking testbench of the engine partition
// ----------------------------------------------------------------------------

module bpr_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import bpr_model_pkg::*;

  // ---- sizes ----------------------------------------------------------------

  localparam int SAMPLES        = bpr_pkg::SAMPLES_PER_CYCLE;
  localparam int SEGMENTS       = 16 / SAMPLES;
  localparam int READS          = 23 * SEGMENTS;
  localparam int LAG            = 4;
  localparam int RING           = 16;
  localparam int MAX_BLOCKS     = 128;
  localparam int MAX_CANDIDATES = 512;
  localparam int COST_DEPTH     = 8;
  localparam int UNKNOWN        = -1000000;

  // Loop bounds held in variables keep Verilator from unrolling the loops.
  int window_rows     = 32;
  int window_words    = 64;
  int area_rows       = 23;
  int block_rows      = 16;
  int window_lists    = 2;
  int weight_slots    = 5;
  int queue_heads     = 3;
  int candidate_limit = MAX_CANDIDATES;

  // ---- clock ----------------------------------------------------------------

  real  period_ns;
  logic clk;

  initial begin
    period_ns = 0.741;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // ---- engine ---------------------------------------------------------------

  logic         rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fill_l0_valid;
  logic         fill_l0_buf;
  logic         fill_l0_gen;
  logic [5:0]   fill_l0_addr;
  logic [249:0] fill_l0_data;
  logic         fill_l1_valid;
  logic         fill_l1_buf;
  logic         fill_l1_gen;
  logic [5:0]   fill_l1_addr;
  logic [249:0] fill_l1_data;
  logic         fill_src_valid;
  logic [1:0]   fill_src_slot;
  logic [3:0]   fill_src_row;
  logic [159:0] fill_src_data;
  logic         desc_valid;
  logic [68:0]  desc_data;
  logic         desc_ready;
  logic         cost_ready;
  logic         cost_valid;
  logic [63:0]  cost_data;
  logic         done_valid;
  logic         done_buf;
  logic         busy;
  logic [1:0]   buf_busy;

  bpr_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fill_l0_valid  (fill_l0_valid),
    .fill_l0_buf    (fill_l0_buf),
    .fill_l0_gen    (fill_l0_gen),
    .fill_l0_addr   (fill_l0_addr),
    .fill_l0_data   (fill_l0_data),
    .fill_l1_valid  (fill_l1_valid),
    .fill_l1_buf    (fill_l1_buf),
    .fill_l1_gen    (fill_l1_gen),
    .fill_l1_addr   (fill_l1_addr),
    .fill_l1_data   (fill_l1_data),
    .fill_src_valid (fill_src_valid),
    .fill_src_slot  (fill_src_slot),
    .fill_src_row   (fill_src_row),
    .fill_src_data  (fill_src_data),
    .desc_valid     (desc_valid),
    .desc_data      (desc_data),
    .desc_ready     (desc_ready),
    .cost_ready     (cost_ready),
    .cost_valid     (cost_valid),
    .cost_data      (cost_data),
    .done_valid     (done_valid),
    .done_buf       (done_buf),
    .busy           (busy),
    .buf_busy       (buf_busy)
  );

  // ---- run state ------------------------------------------------------------

  string       test_name;
  int          error_count;
  int          check_count;
  int          word_count;
  int          cycle;
  int          watchdog_cycles;
  int          checked_at;
  int          check_from;
  bit          verbose;
  int unsigned random_state;

  // Some simulators stop at the first $error, so the verdict is printed before it.
  task automatic fail(input string message);
    if (error_count == 0)
      $display("BENCH FAIL");
    error_count++;
    $error("cycle %0d: %s", (checked_at >= 0) ? checked_at : cycle, message);
  endtask

  function automatic int random_below(int limit);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'((random_state >> 8) % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ---- driven inputs by cycle ----------------------------------------------

  bit drv_rst_n      [RING];
  bit drv_desc_valid [RING];
  int drv_desc_id    [RING];
  bit drv_fill_valid [2][RING];
  int drv_fill_block [2][RING];
  int drv_fill_addr  [2][RING];
  bit drv_cost_ready [RING];
  int drv_cost_id    [RING];

  // ---- blocks ---------------------------------------------------------------

  int block_count;
  int block_window     [MAX_BLOCKS][2][32][32];
  int block_source     [MAX_BLOCKS][16][16];
  int block_buffer     [MAX_BLOCKS];
  int block_generation [MAX_BLOCKS];
  int block_slot       [MAX_BLOCKS];
  int block_pending    [MAX_BLOCKS];
  int block_unread     [MAX_BLOCKS];
  int block_fill_left  [MAX_BLOCKS];
  int block_skew       [MAX_BLOCKS];
  int block_rows_left  [MAX_BLOCKS];
  int block_fill_delay [MAX_BLOCKS];
  int block_first      [MAX_BLOCKS];
  int next_generation  [2];

  // ---- candidates -----------------------------------------------------------

  int candidate_count;
  int cand_block       [MAX_CANDIDATES];
  int cand_col         [MAX_CANDIDATES][2];
  int cand_row         [MAX_CANDIDATES][2];
  int cand_phase_x     [MAX_CANDIDATES][2];
  int cand_phase_y     [MAX_CANDIDATES][2];
  int cand_filter      [MAX_CANDIDATES];
  int cand_weight      [MAX_CANDIDATES][5];
  int cand_bank        [MAX_CANDIDATES];
  int cand_cost        [MAX_CANDIDATES][16][5];
  bit cand_behind      [MAX_CANDIDATES];
  int cand_late        [MAX_CANDIDATES];
  bit cand_dropped     [MAX_CANDIDATES];
  int cand_sent        [MAX_CANDIDATES];
  int cand_start       [MAX_CANDIDATES];
  int cand_take        [MAX_CANDIDATES];
  int cand_first_read  [MAX_CANDIDATES];
  int cand_last_read   [MAX_CANDIDATES];
  int cand_done_seen   [MAX_CANDIDATES];
  int cand_request     [MAX_CANDIDATES];
  int cand_words_seen  [MAX_CANDIDATES];

  // ---- model scratch --------------------------------------------------------

  int model_area   [2][23][23];
  int model_source [16][16];
  int model_cost   [16][5];
  int model_phase_x[2];
  int model_phase_y[2];
  int model_weight [5];

  task automatic compute_costs(input int id);
    int blk;
    blk = cand_block[id];
    for (int list = 0; list < 2; list++) begin
      model_phase_x[list] = cand_phase_x[id][list];
      model_phase_y[list] = cand_phase_y[id][list];
      for (int r = 0; r < area_rows; r++)
        for (int c = 0; c < area_rows; c++)
          model_area[list][r][c] = block_window[blk][list][cand_row[id][list] + r][cand_col[id][list] + c];
    end
    for (int r = 0; r < block_rows; r++)
      for (int c = 0; c < block_rows; c++)
        model_source[r][c] = block_source[blk][r][c];
    for (int j = 0; j < 5; j++)
      model_weight[j] = cand_weight[id][j];
    pair_costs(model_area, model_source, model_phase_x, model_phase_y, cand_filter[id], model_weight, model_cost);
    for (int b = 0; b < block_rows; b++)
      for (int j = 0; j < 5; j++)
        cand_cost[id][b][j] = model_cost[b][j];
  endtask

  function automatic logic [63:0] expected_word(int id, int index);
    logic [63:0] word;
    word[63:60] = index[3:0];
    for (int j = 0; j < 5; j++)
      word[12 * j +: 12] = cand_cost[id][index][j][11:0];
    return word;
  endfunction

  function automatic logic [68:0] descriptor_word(int id);
    logic [68:0] word;
    int          blk;
    blk          = cand_block[id];
    word         = '0;
    word[3:0]    = cand_col[id][0][3:0];
    word[7:4]    = cand_row[id][0][3:0];
    word[11:8]   = cand_phase_x[id][0][3:0];
    word[15:12]  = cand_phase_y[id][0][3:0];
    word[19:16]  = cand_col[id][1][3:0];
    word[23:20]  = cand_row[id][1][3:0];
    word[27:24]  = cand_phase_x[id][1][3:0];
    word[31:28]  = cand_phase_y[id][1][3:0];
    word[32]     = block_buffer[blk][0];
    word[33]     = block_generation[blk][0];
    word[35:34]  = block_slot[blk][1:0];
    word[37:36]  = cand_filter[id][1:0];
    for (int j = 0; j < 5; j++)
      word[38 + 6 * j +: 6] = cand_weight[id][j][5:0];
    word[68]     = cand_bank[id][0];
    return word;
  endfunction

  function automatic logic [249:0] window_data(int blk, int list, int address);
    logic [249:0] data;
    int           first_column;
    first_column = address[0] ? 7 : 0;
    for (int s = 0; s < 25; s++)
      data[10 * s +: 10] = block_window[blk][list][address / 2][first_column + s][9:0];
    return data;
  endfunction

  function automatic logic [159:0] source_data(int blk, int row);
    logic [159:0] data;
    for (int s = 0; s < 16; s++)
      data[10 * s +: 10] = block_source[blk][row][s][9:0];
    return data;
  endfunction

  // Word address of read `index` of a candidate for one list.
  function automatic int read_address(int id, int list, int index);
    int row;
    int column;
    row    = index / SEGMENTS;
    column = cand_col[id][list] + SAMPLES * (index % SEGMENTS);
    return 2 * (cand_row[id][list] + row) + ((column + SAMPLES + 6 <= 24) ? 0 : 1);
  endfunction

  `include "bpr_engine_tb_model.svh"
  `include "bpr_engine_tb_agents.svh"
  `include "bpr_engine_tb_data.svh"
  `include "bpr_engine_tb_runs.svh"

  // ---- cycle ----------------------------------------------------------------

  // All per-cycle work sits in this one process, and the runs wait on its event,
  // so that the simulator builds the checks once instead of at every wait.
  event cycle_done;

  always @(posedge clk) begin
    record_outputs(cycle);
    track_outputs(cycle);
    if (cycle >= LAG) begin
      predict(cycle - LAG);
      check(cycle - LAG);
    end
    cycle++;
    drive_inputs(cycle);
    -> cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      tick();
  endtask

  // ---- watchdog -------------------------------------------------------------

  initial begin
    real watchdog_period;
    watchdog_cycles = 60000;
    watchdog_period = 0.741;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("period_ns=%f", watchdog_period));
    #(watchdog_period * watchdog_cycles);
    $display("BENCH FAIL");
    $error("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles);
    $finish;
  end

  // ---- main -----------------------------------------------------------------

  initial begin
    int seed;

    error_count = 0;
    checked_at  = -1;
    check_from  = 2;
    check_count = 0;
    word_count  = 0;
    cycle       = 0;
    verbose     = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "basic";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) * 32'd2654435761 + 32'd12345;
    for (int i = 0; i < test_name.len(); i++)
      random_state = random_state * 32'd31 + 32'(test_name[i]);

    initialise();
    $display("run %s: SAMPLES_PER_CYCLE %0d, %0d reads per candidate, seed %0d", test_name, SAMPLES, READS, seed);

    power_up();
    calibrate();

    case (test_name)
      "basic":             run_basic();
      "back_to_back":      run_back_to_back();
      "read_behind_fill":  run_read_behind_fill();
      "extremes":          run_extremes();
      "source_fill":       run_source_fill();
      "cost_backpressure": run_cost_backpressure();
      "reset_mid":         run_reset_mid();
      default:             fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
