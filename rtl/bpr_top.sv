// ----------------------------------------------------------------------------
// bpr_top.sv
// Baldock-BPR top level with four engines
// ----------------------------------------------------------------------------

module bpr_top
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [95:0]  cand_data,

  input  logic         ref_valid,
  output logic         ref_ready,
  input  logic [239:0] ref_data,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [127:0] res_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [36:0]  scan_in,
  output logic [36:0]  scan_out
);

  localparam int CONFIG_BITS = 93;
  localparam int STATUS_BITS = 53;
  localparam int SKID_DEPTH  = 4;

  // ---- resets --------------------------------------------------------------

  // Every port register is held closed while either stage is asserted. With
  // the second stage alone, a one-cycle reset reopened a port at the edge
  // before the logic reset had acted, from state left over from before it.

  logic [3:0] core_port_open;
  logic core_port_rst_n;
  logic core_rst_n;
  logic apb_port_rst_n;
  logic apb_rst_n;

  bpr_reset_sync #(
    .GATES       (4)
  ) u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_open   (core_port_open),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  bpr_reset_sync #(
    .GATES       (0)
  ) u_apb_reset (
    .clk         (pclk),
    .rst_n       (presetn),
    .port_open   (),
    .port_rst_n  (apb_port_rst_n),
    .logic_rst_n (apb_rst_n)
  );

  // ---- port gates ----------------------------------------------------------

  // Each handshake output leaves through a gate of its domain, which
  // closes as soon as the raw reset is asserted. Inside, the modules keep
  // using their own registers: whatever they take or send while the gate is
  // closed is dropped by the logic reset that follows.

  logic cand_ready_q;
  logic ref_ready_q;
  logic src_ready_q;
  logic res_valid_q;
  logic apb_pready_q;
  logic apb_pslverr_q;

  assign cand_ready  = cand_ready_q & core_port_open[0];
  assign ref_ready   = ref_ready_q & core_port_open[1];
  assign src_ready   = src_ready_q & core_port_open[2];
  assign res_valid   = res_valid_q & core_port_open[3];
  assign apb_pready  = apb_pready_q;
  assign apb_pslverr = apb_pslverr_q;

  // ---- configuration crossings ---------------------------------------------

  logic [CONFIG_BITS-1:0] shadow;
  logic [STATUS_BITS-1:0] snapshot;
  logic                   commit_request;
  logic                   commit_request_sync;
  logic                   commit_acknowledge;
  logic                   commit_acknowledge_sync;
  logic                   fetch_request;
  logic                   fetch_request_sync;
  logic                   fetch_acknowledge;
  logic                   fetch_acknowledge_sync;
  logic                   snapshot_request;
  logic                   snapshot_request_sync;
  logic                   snapshot_acknowledge;
  logic                   snapshot_acknowledge_sync;

  bpr_sync u_sync_commit_request (
    .clk (clk),
    .d   (commit_request),
    .q   (commit_request_sync)
  );

  bpr_sync u_sync_fetch_acknowledge (
    .clk (clk),
    .d   (fetch_acknowledge),
    .q   (fetch_acknowledge_sync)
  );

  bpr_sync u_sync_snapshot_acknowledge (
    .clk (clk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_acknowledge_sync)
  );

  bpr_sync u_sync_commit_acknowledge (
    .clk (pclk),
    .d   (commit_acknowledge),
    .q   (commit_acknowledge_sync)
  );

  bpr_sync u_sync_fetch_request (
    .clk (pclk),
    .d   (fetch_request),
    .q   (fetch_request_sync)
  );

  bpr_sync u_sync_snapshot_request (
    .clk (pclk),
    .d   (snapshot_request),
    .q   (snapshot_request_sync)
  );

  // ---- APB registers -------------------------------------------------------

  bpr_top_apb u_apb (
    .pclk                 (pclk),
    .port_rst_n           (apb_port_rst_n),
    .rst_n                (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready_q),
    .apb_pslverr          (apb_pslverr_q),
    .shadow               (shadow),
    .commit_request       (commit_request),
    .fetch_acknowledge    (fetch_acknowledge),
    .snapshot_acknowledge (snapshot_acknowledge),
    .commit_acknowledge   (commit_acknowledge_sync),
    .fetch_request        (fetch_request_sync),
    .snapshot_request     (snapshot_request_sync),
    .snapshot             (snapshot)
  );

  // ---- core configuration --------------------------------------------------

  logic                                config_ready;
  logic                                active_bank;
  logic [1:0][WEIGHTS*WEIGHT_BITS-1:0] bank_weights;
  logic [1:0][WEIGHTS*RATE_BITS-1:0]   bank_rates;
  logic [1:0][2:0]                     bank_filter;
  logic                                block_start;
  logic                                block_end;
  logic                                block_end_bank;
  logic                                skipped;
  logic                                result_taken;
  logic [3:0]                          engines_busy;

  logic                 accepted_valid;
  logic [CAND_BITS-1:0] accepted_data;
  logic [1:0]           accepted_block;
  logic                 accepted_bank;

  assign block_start = accepted_valid & accepted_data[CAND_FIRST];

  bpr_top_config u_config (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .commit_request       (commit_request_sync),
    .fetch_acknowledge    (fetch_acknowledge_sync),
    .snapshot_acknowledge (snapshot_acknowledge_sync),
    .shadow               (shadow),
    .commit_acknowledge   (commit_acknowledge),
    .fetch_request        (fetch_request),
    .snapshot_request     (snapshot_request),
    .snapshot             (snapshot),
    .config_ready         (config_ready),
    .active_bank          (active_bank),
    .bank_weights         (bank_weights),
    .bank_rates           (bank_rates),
    .bank_filter          (bank_filter),
    .block_start          (block_start),
    .block_start_bank     (accepted_bank),
    .block_end            (block_end),
    .block_end_bank       (block_end_bank),
    .accepted             (accepted_valid),
    .skipped              (skipped),
    .result_taken         (result_taken),
    .engines_busy         (engines_busy)
  );

  // ---- candidate input -----------------------------------------------------

  logic                        ref_complete;
  logic                        src_complete;
  logic                        ctu_release;
  logic                        fill_done;
  logic [1:0]                  buffer_in_use;
  logic [$clog2(SKID_DEPTH):0] skid_count;
  logic                        dispatch_pending;
  logic [31:0]                 queue_occupied;

  bpr_top_cand #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_cand (
    .clk              (clk),
    .port_rst_n       (core_port_rst_n),
    .rst_n            (core_rst_n),
    .cand_valid       (cand_valid),
    .cand_ready       (cand_ready_q),
    .cand_data        (cand_data),
    .config_ready     (config_ready),
    .ctu_ready        (ref_complete & src_complete),
    .fill_done        (fill_done),
    .buffer_in_use    (buffer_in_use),
    .skid_count       (skid_count),
    .dispatch_pending (dispatch_pending),
    .queue_occupied   (queue_occupied),
    .active_bank      (active_bank),
    .accepted_valid   (accepted_valid),
    .accepted_data    (accepted_data),
    .accepted_block   (accepted_block),
    .accepted_bank    (accepted_bank),
    .ctu_release      (ctu_release)
  );

  // ---- reference windows and source regions --------------------------------

  logic                          window_read;
  logic [1:0][7:0]               window_even_addr;
  logic [1:0][7:0]               window_odd_addr;
  logic [1:0][REF_BEAT_BITS-1:0] window_even_data;
  logic [1:0][REF_BEAT_BITS-1:0] window_odd_data;
  logic                          source_read;
  logic [7:0]                    source_addr;
  logic [2*SRC_BEAT_BITS-1:0]    source_data;

  bpr_top_ref u_ref (
    .clk            (clk),
    .port_rst_n     (core_port_rst_n),
    .rst_n          (core_rst_n),
    .ref_valid      (ref_valid),
    .ref_ready      (ref_ready_q),
    .ref_data       (ref_data),
    .ctu_release    (ctu_release),
    .complete       (ref_complete),
    .read           (window_read),
    .read_even_addr (window_even_addr),
    .read_odd_addr  (window_odd_addr),
    .read_even_data (window_even_data),
    .read_odd_data  (window_odd_data)
  );

  bpr_top_src u_src (
    .clk         (clk),
    .port_rst_n  (core_port_rst_n),
    .rst_n       (core_rst_n),
    .src_valid   (src_valid),
    .src_ready   (src_ready_q),
    .src_data    (src_data),
    .ctu_release (ctu_release),
    .complete    (src_complete),
    .read        (source_read),
    .read_addr   (source_addr),
    .read_data   (source_data)
  );

  // ---- block fill ----------------------------------------------------------

  logic [1:0][7:0]                       origin_column;
  logic [1:0][7:0]                       origin_row;
  logic                                  origin_evaluated;
  logic [1:0][3:0]                       origin_area_column;
  logic [1:0][3:0]                       origin_area_row;
  logic                                  dispatched;
  logic [1:0]                            dispatched_block;
  logic [3:0][1:0]                       fill_window_valid;
  logic [3:0][1:0]                       fill_window_buf;
  logic [3:0][1:0]                       fill_window_gen;
  logic [3:0][1:0][WINDOW_ADDR_BITS-1:0] fill_window_addr;
  logic [1:0][WINDOW_WORD_BITS-1:0]      fill_window_data;
  logic                                  fill_source_valid;
  logic [1:0]                            fill_source_slot;
  logic [3:0]                            fill_source_row;
  logic [SOURCE_ROW_BITS-1:0]            fill_source_data;

  bpr_top_fill u_fill (
    .clk                (clk),
    .port_rst_n         (core_port_rst_n),
    .rst_n              (core_rst_n),
    .start              (block_start),
    .start_data         (accepted_data),
    .start_block        (accepted_block),
    .origin_column      (origin_column),
    .origin_row         (origin_row),
    .origin_evaluated   (origin_evaluated),
    .origin_area_column (origin_area_column),
    .origin_area_row    (origin_area_row),
    .dispatched         (dispatched),
    .dispatched_block   (dispatched_block),
    .window_read        (window_read),
    .window_even_addr   (window_even_addr),
    .window_odd_addr    (window_odd_addr),
    .window_even_data   (window_even_data),
    .window_odd_data    (window_odd_data),
    .source_read        (source_read),
    .source_addr        (source_addr),
    .source_data        (source_data),
    .fill_window_valid  (fill_window_valid),
    .fill_window_buf    (fill_window_buf),
    .fill_window_gen    (fill_window_gen),
    .fill_window_addr   (fill_window_addr),
    .fill_window_data   (fill_window_data),
    .fill_source_valid  (fill_source_valid),
    .fill_source_slot   (fill_source_slot),
    .fill_source_row    (fill_source_row),
    .fill_source_data   (fill_source_data),
    .fill_done          (fill_done)
  );

  // ---- dispatcher ----------------------------------------------------------

  logic [3:0]                     engine_desc_valid;
  logic [3:0][DESC_BITS-1:0]      engine_desc_data;
  logic [3:0]                     engine_desc_ready;
  logic [3:0]                     engine_cost_ready;
  logic [3:0]                     engine_cost_valid;
  logic [3:0][COST_WORD_BITS-1:0] engine_cost_data;
  logic [3:0]                     engine_done_valid;
  logic [3:0]                     candidate_read;
  logic [3:0]                     engine_done_buf;
  logic [3:0]                     engine_busy;
  logic [3:0][1:0]                engine_buf_busy;

  logic                    queue_push;
  logic [7:0]              push_tag;
  logic [7:0]              push_context;
  logic                    push_first;
  logic                    push_last;
  logic                    push_evaluated;
  logic [1:0]              push_engine;
  logic [MV_RATE_BITS-1:0] push_mv_rate;
  logic                    push_bank;

  bpr_top_dispatch #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_dispatch (
    .clk                (clk),
    .port_rst_n         (core_port_rst_n),
    .rst_n              (core_rst_n),
    .in_valid           (accepted_valid),
    .in_data            (accepted_data),
    .in_block           (accepted_block),
    .in_bank            (accepted_bank),
    .origin_column      (origin_column),
    .origin_row         (origin_row),
    .origin_evaluated   (origin_evaluated),
    .origin_area_column (origin_area_column),
    .origin_area_row    (origin_area_row),
    .bank_weights       (bank_weights),
    .bank_filter        (bank_filter),
    .desc_valid         (engine_desc_valid),
    .desc_data          (engine_desc_data),
    .desc_ready         (engine_desc_ready),
    .done_valid         (engine_done_valid),
    .done_buf           (engine_done_buf),
    .busy               (engine_busy),
    .buf_busy           (engine_buf_busy),
    .candidate_read     (candidate_read),
    .skid_count         (skid_count),
    .dispatch_pending   (dispatch_pending),
    .buffer_in_use      (buffer_in_use),
    .engines_busy       (engines_busy),
    .dispatched         (dispatched),
    .dispatched_block   (dispatched_block),
    .skipped            (skipped),
    .queue_push         (queue_push),
    .queue_tag          (push_tag),
    .queue_context      (push_context),
    .queue_first        (push_first),
    .queue_last         (push_last),
    .queue_evaluated    (push_evaluated),
    .queue_engine       (push_engine),
    .queue_mv_rate      (push_mv_rate),
    .queue_bank         (push_bank)
  );

  // ---- collector queue -----------------------------------------------------

  localparam int ENTRY_BITS = 37;

  logic                  entry_valid;
  logic [ENTRY_BITS-1:0] entry;
  logic                  entry_pop;

  bpr_top_queue #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (32)
  ) u_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .push       (queue_push),
    .push_data  ({push_bank, push_mv_rate, push_engine, push_evaluated,
                  push_last, push_first, push_context, push_tag}),
    .pop        (entry_pop),
    .head_valid (entry_valid),
    .head_data  (entry),
    .occupied   (queue_occupied)
  );

  // ---- collector -----------------------------------------------------------

  bpr_top_collect u_collect (
    .clk             (clk),
    .port_rst_n      (core_port_rst_n),
    .rst_n           (core_rst_n),
    .entry_valid     (entry_valid),
    .entry_tag       (entry[7:0]),
    .entry_context   (entry[15:8]),
    .entry_first     (entry[16]),
    .entry_last      (entry[17]),
    .entry_evaluated (entry[18]),
    .entry_engine    (entry[20:19]),
    .entry_mv_rate   (entry[35:21]),
    .entry_bank      (entry[36]),
    .entry_pop       (entry_pop),
    .bank_rates      (bank_rates),
    .cost_ready      (engine_cost_ready),
    .cost_valid      (engine_cost_valid),
    .cost_data       (engine_cost_data),
    .candidate_read  (candidate_read),
    .res_valid       (res_valid_q),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .block_end       (block_end),
    .block_end_bank  (block_end_bank),
    .result_taken    (result_taken)
  );

  // ---- engines -------------------------------------------------------------

  // Each engine takes its reset from the port stage and registers it at its
  // edge, so the engines and the top's logic enter and leave reset together.

  bpr_engine u_engine0 (
    .clk            (clk),
    .rst_n          (core_port_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:0]),
    .scan_out       (scan_out[7:0]),
    .fill_l0_valid  (fill_window_valid[0][0]),
    .fill_l0_buf    (fill_window_buf[0][0]),
    .fill_l0_gen    (fill_window_gen[0][0]),
    .fill_l0_addr   (fill_window_addr[0][0]),
    .fill_l0_data   (fill_window_data[0]),
    .fill_l1_valid  (fill_window_valid[0][1]),
    .fill_l1_buf    (fill_window_buf[0][1]),
    .fill_l1_gen    (fill_window_gen[0][1]),
    .fill_l1_addr   (fill_window_addr[0][1]),
    .fill_l1_data   (fill_window_data[1]),
    .fill_src_valid (fill_source_valid),
    .fill_src_slot  (fill_source_slot),
    .fill_src_row   (fill_source_row),
    .fill_src_data  (fill_source_data),
    .desc_valid     (engine_desc_valid[0]),
    .desc_data      (engine_desc_data[0]),
    .desc_ready     (engine_desc_ready[0]),
    .cost_ready     (engine_cost_ready[0]),
    .cost_valid     (engine_cost_valid[0]),
    .cost_data      (engine_cost_data[0]),
    .done_valid     (engine_done_valid[0]),
    .done_buf       (engine_done_buf[0]),
    .busy           (engine_busy[0]),
    .buf_busy       (engine_buf_busy[0])
  );

  bpr_engine u_engine1 (
    .clk            (clk),
    .rst_n          (core_port_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:8]),
    .scan_out       (scan_out[15:8]),
    .fill_l0_valid  (fill_window_valid[1][0]),
    .fill_l0_buf    (fill_window_buf[1][0]),
    .fill_l0_gen    (fill_window_gen[1][0]),
    .fill_l0_addr   (fill_window_addr[1][0]),
    .fill_l0_data   (fill_window_data[0]),
    .fill_l1_valid  (fill_window_valid[1][1]),
    .fill_l1_buf    (fill_window_buf[1][1]),
    .fill_l1_gen    (fill_window_gen[1][1]),
    .fill_l1_addr   (fill_window_addr[1][1]),
    .fill_l1_data   (fill_window_data[1]),
    .fill_src_valid (fill_source_valid),
    .fill_src_slot  (fill_source_slot),
    .fill_src_row   (fill_source_row),
    .fill_src_data  (fill_source_data),
    .desc_valid     (engine_desc_valid[1]),
    .desc_data      (engine_desc_data[1]),
    .desc_ready     (engine_desc_ready[1]),
    .cost_ready     (engine_cost_ready[1]),
    .cost_valid     (engine_cost_valid[1]),
    .cost_data      (engine_cost_data[1]),
    .done_valid     (engine_done_valid[1]),
    .done_buf       (engine_done_buf[1]),
    .busy           (engine_busy[1]),
    .buf_busy       (engine_buf_busy[1])
  );

  bpr_engine u_engine2 (
    .clk            (clk),
    .rst_n          (core_port_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:16]),
    .scan_out       (scan_out[23:16]),
    .fill_l0_valid  (fill_window_valid[2][0]),
    .fill_l0_buf    (fill_window_buf[2][0]),
    .fill_l0_gen    (fill_window_gen[2][0]),
    .fill_l0_addr   (fill_window_addr[2][0]),
    .fill_l0_data   (fill_window_data[0]),
    .fill_l1_valid  (fill_window_valid[2][1]),
    .fill_l1_buf    (fill_window_buf[2][1]),
    .fill_l1_gen    (fill_window_gen[2][1]),
    .fill_l1_addr   (fill_window_addr[2][1]),
    .fill_l1_data   (fill_window_data[1]),
    .fill_src_valid (fill_source_valid),
    .fill_src_slot  (fill_source_slot),
    .fill_src_row   (fill_source_row),
    .fill_src_data  (fill_source_data),
    .desc_valid     (engine_desc_valid[2]),
    .desc_data      (engine_desc_data[2]),
    .desc_ready     (engine_desc_ready[2]),
    .cost_ready     (engine_cost_ready[2]),
    .cost_valid     (engine_cost_valid[2]),
    .cost_data      (engine_cost_data[2]),
    .done_valid     (engine_done_valid[2]),
    .done_buf       (engine_done_buf[2]),
    .busy           (engine_busy[2]),
    .buf_busy       (engine_buf_busy[2])
  );

  bpr_engine u_engine3 (
    .clk            (clk),
    .rst_n          (core_port_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:24]),
    .scan_out       (scan_out[31:24]),
    .fill_l0_valid  (fill_window_valid[3][0]),
    .fill_l0_buf    (fill_window_buf[3][0]),
    .fill_l0_gen    (fill_window_gen[3][0]),
    .fill_l0_addr   (fill_window_addr[3][0]),
    .fill_l0_data   (fill_window_data[0]),
    .fill_l1_valid  (fill_window_valid[3][1]),
    .fill_l1_buf    (fill_window_buf[3][1]),
    .fill_l1_gen    (fill_window_gen[3][1]),
    .fill_l1_addr   (fill_window_addr[3][1]),
    .fill_l1_data   (fill_window_data[1]),
    .fill_src_valid (fill_source_valid),
    .fill_src_slot  (fill_source_slot),
    .fill_src_row   (fill_source_row),
    .fill_src_data  (fill_source_data),
    .desc_valid     (engine_desc_valid[3]),
    .desc_data      (engine_desc_data[3]),
    .desc_ready     (engine_desc_ready[3]),
    .cost_ready     (engine_cost_ready[3]),
    .cost_valid     (engine_cost_valid[3]),
    .cost_data      (engine_cost_data[3]),
    .done_valid     (engine_done_valid[3]),
    .done_buf       (engine_done_buf[3]),
    .busy           (engine_busy[3]),
    .buf_busy       (engine_buf_busy[3])
  );

  // The top's own chains, 32 to 36, are stitched after placement, so the
  // RTL leaves their inputs unread and ties their outputs low.
  localparam int ENGINE_CHAINS = 4 * ENGINE_SCAN_CHAINS;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:ENGINE_CHAINS] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[TOP_SCAN_CHAINS-1:ENGINE_CHAINS];
  assign scan_out[TOP_SCAN_CHAINS-1:ENGINE_CHAINS] = '0;

  // ---- assertions: no transfer into logic in reset -------------------------

  // Flops power up in any state, so checks on the logic start with the first
  // reset. The port checks need no such start, since the gates close the
  // ports from power-on.
  logic       core_reset_seen = 1'b0;
  logic [3:0] core_open_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  // The trip checks look up to seven cycles back, so they start only once
  // the ports have been open that long.
  always_ff @(posedge clk) begin
    if (!core_port_rst_n) begin
      core_open_cycles <= '0;
    end else if (core_open_cycles != 4'd15) begin
      core_open_cycles <= core_open_cycles + 4'd1;
    end
  end

  a_cand_reset: assert property (@(posedge clk) (cand_valid && cand_ready) |-> core_rst_n)
    else $error("candidate taken while the core is in reset");

  a_ref_reset: assert property (@(posedge clk) (ref_valid && ref_ready) |-> core_rst_n)
    else $error("reference beat taken while the core is in reset");

  a_src_reset: assert property (@(posedge clk) (src_valid && src_ready) |-> core_rst_n)
    else $error("source beat taken while the core is in reset");

  a_res_reset: assert property (@(posedge clk) (res_valid && res_ready) |-> core_rst_n)
    else $error("result sent while the core is in reset");

  a_apb_reset: assert property (@(posedge pclk) (apb_psel && apb_penable && apb_pready) |-> apb_rst_n)
    else $error("APB access completed while the APB logic is in reset");

  a_ports_closed: assert property (@(posedge clk) !rst_n |-> !(cand_ready || ref_ready || src_ready || res_valid))
    else $error("core port open while rst_n is asserted");

  a_engine_out_reset: assert property (@(posedge clk) disable iff (!core_reset_seen)
    ((engine_desc_valid != 4'd0) || (engine_cost_ready != 4'd0)
     || (fill_window_valid != '0) || fill_source_valid) |-> core_rst_n)
    else $error("engine handshake driven while the core is in reset");

  a_engine_in_reset: assert property (@(posedge clk) disable iff (!core_reset_seen)
    !core_rst_n |=>
    ((u_dispatch.desc_ready_q == 4'd0) && (u_dispatch.done_valid_q == 4'd0)
     && (u_collect.cost_valid_q == 4'd0)))
    else $error("engine handshake taken while the core is in reset");

  // ---- assertions: acceptance to first window read -------------------------

  // A first candidate is accepted at cycle 0. Its block's first fill words
  // leave the top at cycle 3 for every engine, from the first candidate's
  // area row in both lists, even word first.
  for (genvar e = 0; e < 4; e++) begin : g_trip_fill
    for (genvar l = 0; l < 2; l++) begin : g_list
      a_trip_fill: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !core_reset_seen || core_open_cycles < 4'd8)
        ($past(block_start, 3) && $past(core_port_rst_n))
        |-> (fill_window_valid[e][l]
             && fill_window_addr[e][l] == {$past(u_fill.origin_window_row[l], 3), 1'b0}))
        else $error("first fill word of list %0d for engine %0d late or out of order", l, e);
    end
  end

  // A candidate with nothing ahead of it and an idle engine leaves the top at
  // cycle 2 (see the dispatcher). The engine's first read returns the credit
  // to the top's input register one cycle after the engine's port register:
  // at cycle 5 for a read at cycle 4, and at cycle 7 for a first candidate,
  // which reads at cycle 6 behind its fill words.
  for (genvar e = 0; e < 4; e++) begin : g_trip_read
    a_trip_read: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !core_reset_seen || core_open_cycles < 4'd8)
      $past(u_dispatch.in_valid && !u_dispatch.in_first && !u_dispatch.from_skid
            && u_dispatch.in_evaluated && (u_dispatch.idle != 4'd0) && u_dispatch.choice[e], 5)
      |-> (u_dispatch.desc_ready_q[e] || $past(u_dispatch.desc_ready_q[e])
           || $past(u_dispatch.desc_ready_q[e], 2)))
      else $error("candidate on idle engine %0d read later than cycle 4", e);

    a_trip_first_read: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !core_reset_seen || core_open_cycles < 4'd8)
      $past(u_dispatch.in_valid && u_dispatch.in_first && !u_dispatch.from_skid
            && u_dispatch.in_evaluated && (u_dispatch.idle != 4'd0) && u_dispatch.choice[e], 7)
      |-> (u_dispatch.desc_ready_q[e] || $past(u_dispatch.desc_ready_q[e])
           || $past(u_dispatch.desc_ready_q[e], 2) || $past(u_dispatch.desc_ready_q[e], 3)
           || $past(u_dispatch.desc_ready_q[e], 4)))
      else $error("first candidate on idle engine %0d read later than cycle 6", e);
  end

  // ---- assertions: status snapshot crossing ---------------------------------

  // Each rise of the snapshot request gets a serial number, kept with the
  // snapshot as it stood then. The serial follows the request through the
  // APB side's synchronizer, sampled as its first stage is, so that each copy
  // is checked against the request that it answers. A rise not yet counted
  // at a clk edge is counted when pclk samples it.
  localparam int SERIALS = 16;

  int unsigned            snapshot_serial = 0;
  logic                   snapshot_request_seen = 1'b0;
  logic [STATUS_BITS-1:0] snapshot_at_request [SERIALS];
  int unsigned            snapshot_serial_now;
  int unsigned            snapshot_serial_stage [2] = '{0, 0};
  logic                   apb_reset_seen = 1'b0;

  assign snapshot_serial_now = snapshot_serial + ((snapshot_request && !snapshot_request_seen) ? 1 : 0);

  always_ff @(posedge clk) begin
    snapshot_request_seen <= snapshot_request;
    if (snapshot_request && !snapshot_request_seen) begin
      snapshot_serial <= snapshot_serial + 1;
      snapshot_at_request[(snapshot_serial + 1) % SERIALS] <= snapshot;
    end
  end

  always_ff @(posedge pclk) begin
    snapshot_serial_stage[0] <= snapshot_request ? snapshot_serial_now : 0;
    snapshot_serial_stage[1] <= snapshot_serial_stage[0];
    if (!apb_rst_n) begin
      apb_reset_seen <= 1'b1;
    end
  end

  a_snapshot_still: assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1 || !apb_reset_seen)
    (snapshot_request_sync && !snapshot_acknowledge && snapshot_serial_stage[1] != 0)
    |-> (snapshot == snapshot_at_request[snapshot_serial_stage[1] % SERIALS]))
    else $error("status snapshot changed between request %0d and its copy", snapshot_serial_stage[1]);

endmodule
