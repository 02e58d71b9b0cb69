// ----------------------------------------------------------------------------
// bpr_engine.sv
// Bi-prediction cost engine partition
// ----------------------------------------------------------------------------

module bpr_engine
  import bpr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan_in stays unread until the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         fill_l0_valid,
  input  logic         fill_l0_buf,
  input  logic         fill_l0_gen,
  input  logic [5:0]   fill_l0_addr,
  input  logic [249:0] fill_l0_data,

  input  logic         fill_l1_valid,
  input  logic         fill_l1_buf,
  input  logic         fill_l1_gen,
  input  logic [5:0]   fill_l1_addr,
  input  logic [249:0] fill_l1_data,

  input  logic         fill_src_valid,
  input  logic [1:0]   fill_src_slot,
  input  logic [3:0]   fill_src_row,
  input  logic [159:0] fill_src_data,

  input  logic         desc_valid,
  input  logic [68:0]  desc_data,
  output logic         desc_ready,

  input  logic         cost_ready,
  output logic         cost_valid,
  output logic [63:0]  cost_data,

  output logic         done_valid,
  output logic         done_buf,
  output logic         busy,
  output logic [1:0]   buf_busy
);

  localparam int N        = SAMPLES_PER_CYCLE;
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW);
  localparam int SEL_BITS = $clog2(WINDOW_WORD_SAMPLES - SEGMENT_SAMPLES + 1);
  localparam int SEGW     = SEGMENT_SAMPLES * SAMPLE_BITS;
  localparam int WW       = WEIGHTS * WEIGHT_BITS;

  // ---- scan ----------------------------------------------------------------

  assign scan_out = '0;

  // ---- edge registers ------------------------------------------------------

  logic                 reset_n;
  logic                 desc_arrive;
  logic                 cost_request;
  logic                 desc_clk;
  logic [DESC_BITS-1:0] slot;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_arrive  <= 1'b0;
      cost_request <= 1'b0;
    end else begin
      desc_arrive  <= desc_valid;
      cost_request <= cost_ready;
    end
  end

  // The descriptor register is the slot itself and loads only on a transfer.
  bpr_clock_gate u_gate_desc (
    .clk       (clk),
    .enable    (desc_valid),
    .scan_en   (scan_en),
    .gated_clk (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    slot <= desc_data;
  end

  // ---- sequencer -----------------------------------------------------------

  logic [1:0]          fill_valid_q;
  logic [1:0]          fill_buf_q;
  logic [1:0]          fill_gen_q;
  logic [5:0]          fill_l0_addr_q;
  logic [5:0]          fill_l1_addr_q;
  logic [3:0]          write_busy;
  logic                cost_room;
  logic                take;
  logic                rd_next_valid;
  logic                rd_next_buf;
  logic [5:0]          rd_next_addr_l0;
  logic [5:0]          rd_next_addr_l1;
  logic                rd_taken;
  logic                rd_buf;
  logic                rd_first;
  logic [4:0]          rd_row;
  logic [SEG_BITS-1:0] rd_seg;
  logic [SEL_BITS-1:0] rd_sel_l0;
  logic [SEL_BITS-1:0] rd_sel_l1;
  logic [3:0]          run_phase_x_l0;
  logic [3:0]          run_phase_y_l0;
  logic [3:0]          run_phase_x_l1;
  logic [3:0]          run_phase_y_l1;
  logic [1:0]          run_filter;
  logic [1:0]          run_slot;
  logic [WW-1:0]       run_weights;

  bpr_engine_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .desc_arrive     (desc_arrive),
    .slot            (slot),
    .fill_valid_q    (fill_valid_q),
    .fill_buf_q      (fill_buf_q),
    .fill_gen_q      (fill_gen_q),
    .fill_l0_addr_q  (fill_l0_addr_q),
    .fill_l1_addr_q  (fill_l1_addr_q),
    .write_busy      (write_busy),
    .cost_room       (cost_room),
    .take            (take),
    .rd_next_valid   (rd_next_valid),
    .rd_next_buf     (rd_next_buf),
    .rd_next_addr_l0 (rd_next_addr_l0),
    .rd_next_addr_l1 (rd_next_addr_l1),
    .rd_taken        (rd_taken),
    .rd_buf          (rd_buf),
    .rd_first        (rd_first),
    .rd_row          (rd_row),
    .rd_seg          (rd_seg),
    .rd_sel_l0       (rd_sel_l0),
    .rd_sel_l1       (rd_sel_l1),
    .run_phase_x_l0  (run_phase_x_l0),
    .run_phase_y_l0  (run_phase_y_l0),
    .run_phase_x_l1  (run_phase_x_l1),
    .run_phase_y_l1  (run_phase_y_l1),
    .run_filter      (run_filter),
    .run_slot        (run_slot),
    .run_weights     (run_weights),
    .desc_ready      (desc_ready),
    .done_valid      (done_valid),
    .done_buf        (done_buf),
    .busy            (busy),
    .buf_busy        (buf_busy)
  );

  // ---- window memories and aligner -----------------------------------------

  logic                first_load;
  logic                a_valid;
  logic                a_first;
  logic [4:0]          a_row;
  logic [SEG_BITS-1:0] a_seg;
  logic [SEGW-1:0]     a_samples_l0;
  logic [SEGW-1:0]     a_samples_l1;

  bpr_engine_window u_window (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .fill_l0_valid   (fill_l0_valid),
    .fill_l0_buf     (fill_l0_buf),
    .fill_l0_gen     (fill_l0_gen),
    .fill_l0_addr    (fill_l0_addr),
    .fill_l0_data    (fill_l0_data),
    .fill_l1_valid   (fill_l1_valid),
    .fill_l1_buf     (fill_l1_buf),
    .fill_l1_gen     (fill_l1_gen),
    .fill_l1_addr    (fill_l1_addr),
    .fill_l1_data    (fill_l1_data),
    .fill_valid_q    (fill_valid_q),
    .fill_buf_q      (fill_buf_q),
    .fill_gen_q      (fill_gen_q),
    .fill_l0_addr_q  (fill_l0_addr_q),
    .fill_l1_addr_q  (fill_l1_addr_q),
    .write_busy      (write_busy),
    .rd_next_valid   (rd_next_valid),
    .rd_next_buf     (rd_next_buf),
    .rd_next_addr_l0 (rd_next_addr_l0),
    .rd_next_addr_l1 (rd_next_addr_l1),
    .rd_taken        (rd_taken),
    .rd_buf          (rd_buf),
    .rd_first        (rd_first),
    .rd_row          (rd_row),
    .rd_seg          (rd_seg),
    .rd_sel_l0       (rd_sel_l0),
    .rd_sel_l1       (rd_sel_l1),
    .first_load      (first_load),
    .a_valid         (a_valid),
    .a_first         (a_first),
    .a_row           (a_row),
    .a_seg           (a_seg),
    .a_samples_l0    (a_samples_l0),
    .a_samples_l1    (a_samples_l1)
  );

  // ---- filter taps ---------------------------------------------------------

  // One ROM per list serves both passes. The horizontal taps load as a
  // candidate's first segment enters the aligner register, and the vertical
  // taps two cycles later, as that segment leaves the H register.

  logic        h_valid;
  logic        h_first;
  logic        taps_pick_y;
  logic [3:0]  taps_phase_l0;
  logic [3:0]  taps_phase_l1;
  logic [57:0] taps_l0;
  logic [57:0] taps_l1;

  assign taps_pick_y   = h_valid & h_first;
  assign taps_phase_l0 = taps_pick_y ? run_phase_y_l0 : run_phase_x_l0;
  assign taps_phase_l1 = taps_pick_y ? run_phase_y_l1 : run_phase_x_l1;

  bpr_engine_taps u_taps_l0 (
    .filter_set (run_filter),
    .phase      (taps_phase_l0),
    .taps       (taps_l0)
  );

  bpr_engine_taps u_taps_l1 (
    .filter_set (run_filter),
    .phase      (taps_phase_l1),
    .taps       (taps_l1)
  );

  // ---- horizontal filter ---------------------------------------------------

  logic [4:0]          h_row;
  logic [SEG_BITS-1:0] h_seg;
  logic [N*16-1:0]     h_l0;
  logic [N*16-1:0]     h_l1;

  bpr_engine_hfilter u_hfilter (
    .clk          (clk),
    .rst_n        (reset_n),
    .taps_l0      (taps_l0),
    .taps_l1      (taps_l1),
    .taps_load    (first_load),
    .a_valid      (a_valid),
    .a_first      (a_first),
    .a_row        (a_row),
    .a_seg        (a_seg),
    .a_samples_l0 (a_samples_l0),
    .a_samples_l1 (a_samples_l1),
    .h_valid      (h_valid),
    .h_first      (h_first),
    .h_row        (h_row),
    .h_seg        (h_seg),
    .h_l0         (h_l0),
    .h_l1         (h_l1)
  );

  // ---- vertical filter -----------------------------------------------------

  logic                p_valid;
  logic                p_first;
  logic [3:0]          p_prow;
  logic [SEG_BITS-1:0] p_seg;
  logic [N*17-1:0]     p_base;
  logic [N*17-1:0]     p_diff;

  bpr_engine_vfilter u_vfilter (
    .clk     (clk),
    .rst_n   (reset_n),
    .scan_en (scan_en),
    .taps_l0 (taps_l0),
    .taps_l1 (taps_l1),
    .h_valid (h_valid),
    .h_first (h_first),
    .h_row   (h_row),
    .h_seg   (h_seg),
    .h_l0    (h_l0),
    .h_l1    (h_l1),
    .p_valid (p_valid),
    .p_first (p_first),
    .p_prow  (p_prow),
    .p_seg   (p_seg),
    .p_base  (p_base),
    .p_diff  (p_diff)
  );

  // ---- source tile ---------------------------------------------------------

  logic [SOURCE_ROW_BITS-1:0] src_row;

  bpr_engine_source u_source (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .fill_src_valid (fill_src_valid),
    .fill_src_slot  (fill_src_slot),
    .fill_src_row   (fill_src_row),
    .fill_src_data  (fill_src_data),
    .run_slot       (run_slot),
    .slot_load      (first_load),
    .a_valid        (a_valid),
    .a_row          (a_row),
    .a_seg          (a_seg),
    .row_start      (p_valid & (p_seg == '0)),
    .src_row        (src_row)
  );

  // ---- blend and residual --------------------------------------------------

  logic                    e_valid;
  logic [3:0]              e_prow;
  logic [SEG_BITS-1:0]     e_seg;
  logic [WEIGHTS*N*11-1:0] e_residual;

  bpr_engine_blend u_blend (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .run_weights (run_weights),
    .p_valid     (p_valid),
    .p_first     (p_first),
    .p_prow      (p_prow),
    .p_seg       (p_seg),
    .p_base      (p_base),
    .p_diff      (p_diff),
    .src_row     (src_row),
    .e_valid     (e_valid),
    .e_prow      (e_prow),
    .e_seg       (e_seg),
    .e_residual  (e_residual)
  );

  // ---- SATD ----------------------------------------------------------------

  logic                      word_valid;
  logic [COST_WORD_BITS-1:0] word;

  bpr_engine_satd u_satd (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .e_valid    (e_valid),
    .e_prow     (e_prow),
    .e_seg      (e_seg),
    .e_residual (e_residual),
    .cost_valid (word_valid),
    .cost_word  (word)
  );

  // ---- cost buffer ---------------------------------------------------------

  bpr_engine_costbuf u_costbuf (
    .clk        (clk),
    .rst_n      (reset_n),
    .word_valid (word_valid),
    .word       (word),
    .take       (take),
    .room       (cost_room),
    .request    (cost_request),
    .cost_valid (cost_valid),
    .cost_data  (cost_data)
  );

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reset_seen <= 1'b1;
    end
  end

  // No handshake pulse leaves in a cycle that follows a reset edge, so no
  // transfer completes while the engine is in reset.

  assert property (@(posedge clk) disable iff (!reset_seen)
    !reset_n |=> !desc_ready && !cost_valid && !done_valid)
    else $error("engine handshake active in reset");

endmodule
