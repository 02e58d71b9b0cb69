// ----------------------------------------------------------------------------
// bpr_engine_sequencer.sv
// Descriptor slot, reference walk and read arbitration
// ----------------------------------------------------------------------------

module bpr_engine_sequencer
  import bpr_pkg::*;
#(
  localparam int N        = SAMPLES_PER_CYCLE,
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int LAST_X   = WINDOW_WORD_SAMPLES - SEGMENT_SAMPLES,
  localparam int SEL_BITS = $clog2(LAST_X + 1),
  localparam int AW       = WINDOW_ADDR_BITS
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ---- descriptor slot -----------------------------------------------------
  input  logic                           desc_arrive,
  input  logic [DESC_BITS-1:0]           slot,

  // ---- registered fill and macro use ---------------------------------------
  input  logic [1:0]                     fill_valid_q,
  input  logic [1:0]                     fill_buf_q,
  input  logic [1:0]                     fill_gen_q,
  input  logic [AW-1:0]                  fill_l0_addr_q,
  input  logic [AW-1:0]                  fill_l1_addr_q,
  input  logic [3:0]                     write_busy,

  // ---- cost buffer room ----------------------------------------------------
  input  logic                           cost_room,
  output logic                           take,

  // ---- reads ---------------------------------------------------------------
  output logic                           rd_next_valid,
  output logic                           rd_next_buf,
  output logic [AW-1:0]                  rd_next_addr_l0,
  output logic [AW-1:0]                  rd_next_addr_l1,
  output logic                           rd_taken,
  output logic                           rd_buf,
  output logic                           rd_first,
  output logic [4:0]                     rd_row,
  output logic [SEG_BITS-1:0]            rd_seg,
  output logic [SEL_BITS-1:0]            rd_sel_l0,
  output logic [SEL_BITS-1:0]            rd_sel_l1,

  // ---- running candidate ---------------------------------------------------
  output logic [3:0]                     run_phase_x_l0,
  output logic [3:0]                     run_phase_y_l0,
  output logic [3:0]                     run_phase_x_l1,
  output logic [3:0]                     run_phase_y_l1,
  output logic [1:0]                     run_filter,
  output logic [1:0]                     run_slot,
  output logic [WEIGHTS*WEIGHT_BITS-1:0] run_weights,

  // ---- port registers ------------------------------------------------------
  output logic                           desc_ready,
  output logic                           done_valid,
  output logic                           done_buf,
  output logic                           busy,
  output logic [1:0]                     buf_busy
);

  localparam int LAST_SEG  = SEGMENTS_PER_ROW - 1;
  localparam int LAST_ROW  = AREA_ROWS - 1;
  localparam int ODD_START = 32 - WINDOW_WORD_SAMPLES;

  // ---- state ---------------------------------------------------------------

  logic                slot_full;
  logic                run_active;
  logic [4:0]          pos_row;
  logic [SEG_BITS-1:0] pos_seg;
  logic [3:0]          run_col_l0;
  logic [3:0]          run_row_l0;
  logic [3:0]          run_col_l1;
  logic [3:0]          run_row_l1;
  logic                run_buf;
  logic                run_gen;
  logic                rd_pend;
  logic                rd_last;
  logic [AW-1:0]       rd_addr_l0;
  logic [AW-1:0]       rd_addr_l1;
  logic                take_q;
  logic [63:0]         word_valid [4];
  logic [63:0]         word_gen [4];

  // ---- walk position -------------------------------------------------------

  logic                slot_now;
  logic [3:0]          cur_col_l0;
  logic [3:0]          cur_row_l0;
  logic [3:0]          cur_col_l1;
  logic [3:0]          cur_row_l1;
  logic                cur_buf;
  logic                cur_gen;
  logic [4:0]          cur_row;
  logic [SEG_BITS-1:0] cur_seg;
  logic                cur_last;

  assign slot_now = slot_full | desc_arrive;

  always_comb begin
    if (run_active) begin
      cur_col_l0 = run_col_l0;
      cur_row_l0 = run_row_l0;
      cur_col_l1 = run_col_l1;
      cur_row_l1 = run_row_l1;
      cur_buf    = run_buf;
      cur_gen    = run_gen;
      cur_row    = pos_row;
      cur_seg    = pos_seg;
    end else begin
      cur_col_l0 = slot[DESC_L0_COL +: 4];
      cur_row_l0 = slot[DESC_L0_ROW +: 4];
      cur_col_l1 = slot[DESC_L1_COL +: 4];
      cur_row_l1 = slot[DESC_L1_ROW +: 4];
      cur_buf    = slot[DESC_BUFFER];
      cur_gen    = slot[DESC_GENERATION];
      cur_row    = '0;
      cur_seg    = '0;
    end
  end

  assign cur_last = (cur_row == 5'(LAST_ROW)) && (cur_seg == SEG_BITS'(LAST_SEG));

  // ---- word address and aligner offset -------------------------------------

  // A segment that starts at window column x reads the even word (columns 0
  // to 24) while it fits there, and the odd word (columns 7 to 31) otherwise.

  logic [4:0]          x_l0;
  logic [4:0]          x_l1;
  logic                odd_l0;
  logic                odd_l1;
  logic [AW-1:0]       addr_l0;
  logic [AW-1:0]       addr_l1;
  logic [SEL_BITS-1:0] sel_l0;
  logic [SEL_BITS-1:0] sel_l1;

  always_comb begin
    x_l0    = 5'(cur_col_l0) + 5'(cur_seg) * 5'(N);
    x_l1    = 5'(cur_col_l1) + 5'(cur_seg) * 5'(N);
    odd_l0  = x_l0 > 5'(LAST_X);
    odd_l1  = x_l1 > 5'(LAST_X);
    addr_l0 = {5'(cur_row_l0) + cur_row, odd_l0};
    addr_l1 = {5'(cur_row_l1) + cur_row, odd_l1};
    sel_l0  = SEL_BITS'(odd_l0 ? x_l0 - 5'(ODD_START) : x_l0);
    sel_l1  = SEL_BITS'(odd_l1 ? x_l1 - 5'(ODD_START) : x_l1);
  end

  // ---- word-valid check ----------------------------------------------------

  // A word whose write is at the macro in this cycle counts as valid, so the
  // read goes out in the next cycle, which the top leaves free of fill writes
  // while the buffer may be read.

  logic written_l0;
  logic written_l1;
  logic ok_l0;
  logic ok_l1;

  assign written_l0 = fill_valid_q[0] & (fill_buf_q[0] == cur_buf) & (fill_gen_q[0] == cur_gen)
                    & (fill_l0_addr_q == addr_l0);
  assign written_l1 = fill_valid_q[1] & (fill_buf_q[1] == cur_buf) & (fill_gen_q[1] == cur_gen)
                    & (fill_l1_addr_q == addr_l1);

  assign ok_l0 = written_l0
               | (word_valid[{1'b0, cur_buf}][addr_l0] & (word_gen[{1'b0, cur_buf}][addr_l0] == cur_gen));
  assign ok_l1 = written_l1
               | (word_valid[{1'b1, cur_buf}][addr_l1] & (word_gen[{1'b1, cur_buf}][addr_l1] == cur_gen));

  // ---- issue ---------------------------------------------------------------

  logic want;
  logic hold;
  logic issue;

  assign rd_taken = rd_pend & ~write_busy[{1'b0, rd_buf}] & ~write_busy[{1'b1, rd_buf}];
  assign want     = run_active | (slot_now & cost_room);
  assign hold     = rd_pend & ~rd_taken;
  assign issue    = want & ok_l0 & ok_l1 & ~hold;
  assign take     = issue & ~run_active;

  assign rd_next_valid   = issue | hold;
  assign rd_next_buf     = issue ? cur_buf : rd_buf;
  assign rd_next_addr_l0 = issue ? addr_l0 : rd_addr_l0;
  assign rd_next_addr_l1 = issue ? addr_l1 : rd_addr_l1;

  // ---- walk and read registers ---------------------------------------------

  logic run_active_next;
  logic rd_pend_next;
  logic slot_full_next;

  always_comb begin
    run_active_next = run_active;
    if (issue) begin
      run_active_next = ~cur_last;
    end
    rd_pend_next   = issue | hold;
    slot_full_next = slot_now & ~take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full  <= 1'b0;
      run_active <= 1'b0;
      rd_pend    <= 1'b0;
      take_q     <= 1'b0;
    end else begin
      slot_full  <= slot_full_next;
      run_active <= run_active_next;
      rd_pend    <= rd_pend_next;
      take_q     <= take;
    end

    if (issue) begin
      if (cur_seg == SEG_BITS'(LAST_SEG)) begin
        pos_seg <= '0;
        pos_row <= cur_row + 5'd1;
      end else begin
        pos_seg <= cur_seg + SEG_BITS'(1);
        pos_row <= cur_row;
      end
      rd_addr_l0 <= addr_l0;
      rd_addr_l1 <= addr_l1;
      rd_sel_l0  <= sel_l0;
      rd_sel_l1  <= sel_l1;
      rd_buf     <= cur_buf;
      rd_first   <= take;
      rd_last    <= cur_last;
      rd_row     <= cur_row;
      rd_seg     <= cur_seg;
    end

    if (take) begin
      run_col_l0 <= cur_col_l0;
      run_row_l0 <= cur_row_l0;
      run_col_l1 <= cur_col_l1;
      run_row_l1 <= cur_row_l1;
      run_buf    <= cur_buf;
      run_gen    <= cur_gen;
    end
  end

  // ---- fields used down the pipeline ---------------------------------------

  // These load one cycle after the take, from the slot, which the top cannot
  // refill before the returned credit has made its round trip.

  logic run_clk;

  bpr_clock_gate u_gate_run (
    .clk       (clk),
    .enable    (take_q),
    .scan_en   (scan_en),
    .gated_clk (run_clk)
  );

  always_ff @(posedge run_clk) begin
    run_phase_x_l0 <= slot[DESC_L0_PHASE_X +: 4];
    run_phase_y_l0 <= slot[DESC_L0_PHASE_Y +: 4];
    run_phase_x_l1 <= slot[DESC_L1_PHASE_X +: 4];
    run_phase_y_l1 <= slot[DESC_L1_PHASE_Y +: 4];
    run_filter     <= slot[DESC_FILTER +: 2];
    run_slot       <= slot[DESC_SLOT +: 2];
    run_weights    <= slot[DESC_WEIGHTS +: WEIGHTS*WEIGHT_BITS];
  end

  // ---- word-valid and generation bits --------------------------------------

  logic [1:0] fill_macro_l0;
  logic [1:0] fill_macro_l1;

  assign fill_macro_l0 = {1'b0, fill_buf_q[0]};
  assign fill_macro_l1 = {1'b1, fill_buf_q[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int m = 0; m < 4; m++) begin
        word_valid[m] <= '0;
      end
    end else begin
      if (fill_valid_q[0]) begin
        word_valid[fill_macro_l0][fill_l0_addr_q] <= 1'b1;
      end
      if (fill_valid_q[1]) begin
        word_valid[fill_macro_l1][fill_l1_addr_q] <= 1'b1;
      end
    end

    if (fill_valid_q[0]) begin
      word_gen[fill_macro_l0][fill_l0_addr_q] <= fill_gen_q[0];
    end
    if (fill_valid_q[1]) begin
      word_gen[fill_macro_l1][fill_l1_addr_q] <= fill_gen_q[1];
    end
  end

  // ---- port registers ------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
      done_valid <= 1'b0;
      done_buf   <= 1'b0;
      busy       <= 1'b0;
      buf_busy   <= '0;
    end else begin
      desc_ready <= take;
      done_valid <= rd_taken & rd_last;
      done_buf   <= rd_buf;
      busy       <= slot_full_next | run_active_next | rd_pend_next;
      for (int b = 0; b < 2; b++) begin
        buf_busy[b] <= (slot_full_next  & (slot[DESC_BUFFER] == b[0]))
                     | (run_active_next & ((take ? cur_buf : run_buf) == b[0]))
                     | (rd_pend_next    & (rd_next_buf == b[0]));
      end
    end
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A descriptor that reaches an idle engine whose first words are valid is
  // read in the next cycle. A word that becomes valid while the walk waits
  // for it is read in the next cycle, unless a fill write takes the macro.
  // Each check also needs the sampled reset to be off in this cycle and the
  // one before, so that a one-cycle reset cannot trip it: the disable
  // condition reads current values, which have already left reset at the
  // edge that ends it.

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && desc_arrive && !slot_full && !run_active && !rd_pend && cost_room && ok_l0 && ok_l1
    |=> rd_pend && rd_first)
    else $error("descriptor at an idle engine was not read in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && $past(want && !(ok_l0 && ok_l1)) && want && ok_l0 && ok_l1 && !hold
    |=> rd_pend && rd_addr_l0 == $past(addr_l0) && rd_addr_l1 == $past(addr_l1))
    else $error("valid window word was not read in the next cycle");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && desc_arrive |-> !slot_full)
    else $error("descriptor sent without a credit");

endmodule
