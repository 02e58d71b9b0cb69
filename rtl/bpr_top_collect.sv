// ----------------------------------------------------------------------------
// bpr_top_collect.sv
// Cost collector, block best and result register
// ----------------------------------------------------------------------------

module bpr_top_collect
  import bpr_pkg::*;
(
  input  logic                           clk,
  input  logic                           port_rst_n,
  input  logic                           rst_n,

  // ---- queue head ----------------------------------------------------------
  input  logic                           entry_valid,
  input  logic [7:0]                     entry_tag,
  input  logic [7:0]                     entry_context,
  input  logic                           entry_first,
  input  logic                           entry_last,
  input  logic                           entry_evaluated,
  input  logic [1:0]                     entry_engine,
  input  logic [MV_RATE_BITS-1:0]        entry_mv_rate,
  input  logic                           entry_bank,
  output logic                           entry_pop,

  // ---- configuration banks -------------------------------------------------
  input  logic [1:0][WEIGHTS*RATE_BITS-1:0] bank_rates,

  // ---- engines -------------------------------------------------------------
  output logic [3:0]                     cost_ready,
  input  logic [3:0]                     cost_valid,
  input  logic [3:0][COST_WORD_BITS-1:0] cost_data,
  output logic [3:0]                     candidate_read,

  // ---- result port ---------------------------------------------------------
  output logic                           res_valid,
  input  logic                           res_ready,
  output logic [RES_BITS-1:0]            res_data,

  // ---- block end and status ------------------------------------------------
  output logic                           block_end,
  output logic                           block_end_bank,
  output logic                           result_taken
);

  // ---- candidate record ----------------------------------------------------

  localparam int I_TAG     = 0;
  localparam int I_CONTEXT = 8;
  localparam int I_FIRST   = 16;
  localparam int I_LAST    = 17;
  localparam int I_MV_RATE = 18;
  localparam int I_BANK    = 33;
  localparam int I_BITS    = 34;

  logic [I_BITS-1:0] entry_info;

  assign entry_info = {entry_bank, entry_mv_rate, entry_last, entry_first, entry_context, entry_tag};

  // ---- engine input registers ----------------------------------------------

  logic [3:0]                     cost_valid_q;
  logic [3:0][COST_WORD_BITS-1:0] cost_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid_q <= 4'd0;
    end else begin
      cost_valid_q <= cost_valid;
    end
    cost_data_q <= cost_data;
  end

  // ---- pipeline occupancy --------------------------------------------------

  // A candidate moves from the request and receive stage into the
  // accumulators, then into the finishing registers, where its five totals
  // are formed one weight per cycle, and is resolved against the block's
  // best in order. A candidate that was not evaluated waits until the stages
  // ahead are empty and goes straight to resolution.

  logic              receive_busy;
  logic [1:0]        receive_engine;
  logic [I_BITS-1:0] receive_info;
  logic [3:0]        word_count;
  logic              sum_full;
  logic [I_BITS-1:0] sum_info;
  logic              finish_busy;
  logic [I_BITS-1:0] finish_info;
  logic              skip_valid;
  logic [I_BITS-1:0] skip_info;
  logic              emit_pending;
  logic              result_reserved;
  logic              copy;
  logic              pipeline_idle;
  logic              result_free;
  logic              pop_evaluated;
  logic              pop_skipped;
  logic              add_last;

  assign copy          = sum_full & ~finish_busy;
  assign pipeline_idle = ~receive_busy & ~add_last & ~sum_full & ~finish_busy & ~skip_valid & ~emit_pending;
  assign result_free   = ~entry_last | ~result_reserved;
  assign pop_evaluated = entry_valid & entry_evaluated & ~receive_busy & ((~add_last & ~sum_full) | copy)
                       & result_free;
  assign pop_skipped   = entry_valid & ~entry_evaluated & pipeline_idle & result_free;
  assign entry_pop     = pop_evaluated | pop_skipped;

  // ---- cost requests and words ---------------------------------------------

  // A request goes out only when the previous candidate's 16 words are in.
  // The word of the engine asked is registered once more, and then again
  // next to the adders, with its 8x8 quadrant as one enable per quadrant and
  // a flag for the quadrant's first word. The request loop closes on the
  // first of these registers.

  logic                         arriving_valid;
  logic [COST_WORD_BITS-1:0]    arriving;
  logic                         word_valid;
  logic [COST_WORD_BITS-1:0]    word;
  logic                         word_last;
  logic [3:0]                   add_quadrant;
  logic                         add_start;
  logic [WEIGHTS*COST_BITS-1:0] add_costs;

  assign arriving_valid = receive_busy & cost_valid_q[receive_engine];
  assign arriving       = cost_data_q[receive_engine];
  assign word_last      = word_valid & (word_count == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid   <= 1'b0;
      add_quadrant <= 4'd0;
      add_last     <= 1'b0;
    end else begin
      word_valid   <= arriving_valid;
      add_quadrant <= word_valid ? 4'd1 << {word[63], word[61]} : 4'd0;
      add_last     <= word_last;
    end
    word      <= arriving;
    add_start <= ~word[62] & ~word[60];
    add_costs <= word[WEIGHTS*COST_BITS-1:0];
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!port_rst_n || !rst_n) begin
        cost_ready[e] <= 1'b0;
      end else begin
        cost_ready[e] <= pop_evaluated & (entry_engine == e[1:0]);
      end
    end
  end

  // The last word of a candidate frees its slot in the engine's cost buffer.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n) begin
        candidate_read[e] <= 1'b0;
      end else begin
        candidate_read[e] <= word_last & (receive_engine == e[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_busy <= 1'b0;
      sum_full     <= 1'b0;
    end else begin
      if (pop_evaluated) begin
        receive_busy <= 1'b1;
      end else if (word_last) begin
        receive_busy <= 1'b0;
      end
      if (add_last) begin
        sum_full <= 1'b1;
      end else if (copy) begin
        sum_full <= 1'b0;
      end
    end

    if (pop_evaluated) begin
      receive_engine <= entry_engine;
      receive_info   <= entry_info;
      word_count     <= 4'd0;
    end else if (word_valid) begin
      word_count <= word_count + 4'd1;
    end
    if (add_last) begin
      sum_info <= receive_info;
    end
  end

  // ---- 8x8 sums ------------------------------------------------------------

  // Words come in block order, so the first word of each 8x8 quadrant (4x4
  // blocks 0, 2, 8 and 10) loads the sum and the other three add to it. Each
  // quadrant has adders of its own.

  logic [3:0][WEIGHTS-1:0][13:0] sum8;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (add_quadrant[q]) begin
        for (int j = 0; j < WEIGHTS; j++) begin
          sum8[q][j] <= add_start ? {2'd0, add_costs[COST_BITS*j +: COST_BITS]}
                                  : sum8[q][j] + {2'd0, add_costs[COST_BITS*j +: COST_BITS]};
        end
      end
    end
  end

  // ---- totals, one weight per cycle ----------------------------------------

  logic [3:0][WEIGHTS-1:0][13:0]     finish_sum8;
  logic [WEIGHTS-1:0][RATE_BITS-1:0] finish_rate;
  logic                              issuing;
  logic [2:0]                        issue_weight;
  logic                              s1_valid;
  logic                              s1_final;
  logic [2:0]                        s1_weight;
  logic [14:0]                       s1_top;
  logic [14:0]                       s1_bottom;
  logic [15:0]                       s1_rate;
  logic                              s2_valid;
  logic                              s2_final;
  logic [2:0]                        s2_weight;
  logic [14:0]                       s2_top;
  logic [14:0]                       s2_bottom;
  logic [16:0]                       s2_total;
  logic                              resolve_evaluated;
  logic [2:0]                        min_weight;
  logic [14:0]                       min_top;
  logic [14:0]                       min_bottom;
  logic [16:0]                       min_total;
  logic                              min_beats_best;
  logic [RATE_BITS-1:0]              issue_rate;
  logic [3:0][13:0]                  issue_sum8;
  logic [3:0][13:0]                  min_sum8;
  logic [16:0]                       best_total;

  // The finishing registers turn by one weight per issue, so the weight
  // being issued always sits at index 0. After the fifth issue they are back
  // in weight order for the result.
  always_comb begin
    issue_rate = finish_rate[0];
    for (int q = 0; q < 4; q++) begin
      issue_sum8[q] = finish_sum8[q][0];
    end
  end

  // Weight select for the result, with no index past weight 4
  always_comb begin
    min_sum8 = '0;
    for (int j = 0; j < WEIGHTS; j++) begin
      if (min_weight == 3'(j)) begin
        for (int q = 0; q < 4; q++) begin
          min_sum8[q] = finish_sum8[q][j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_busy       <= 1'b0;
      issuing           <= 1'b0;
      s1_valid          <= 1'b0;
      s2_valid          <= 1'b0;
      resolve_evaluated <= 1'b0;
    end else begin
      if (copy) begin
        finish_busy <= 1'b1;
      end else if (resolve_evaluated) begin
        finish_busy <= 1'b0;
      end
      if (copy) begin
        issuing <= 1'b1;
      end else if (issuing && issue_weight == 3'd4) begin
        issuing <= 1'b0;
      end
      s1_valid          <= issuing;
      s2_valid          <= s1_valid;
      resolve_evaluated <= s2_valid & s2_final;
    end

    // The rates of the block's bank are taken along, so the totals never
    // reach back to the configuration banks.
    if (copy) begin
      finish_sum8  <= sum8;
      finish_rate  <= bank_rates[sum_info[I_BANK]];
      finish_info  <= sum_info;
      issue_weight <= 3'd0;
    end else if (issuing) begin
      for (int j = 0; j < WEIGHTS; j++) begin
        for (int q = 0; q < 4; q++) begin
          finish_sum8[q][j] <= finish_sum8[q][(j + 1) % WEIGHTS];
        end
        finish_rate[j] <= finish_rate[(j + 1) % WEIGHTS];
      end
      issue_weight <= issue_weight + 3'd1;
    end

    // Top and bottom halves, and the rate of the block's bank
    if (issuing) begin
      s1_top    <= {1'b0, issue_sum8[0]} + {1'b0, issue_sum8[1]};
      s1_bottom <= {1'b0, issue_sum8[2]} + {1'b0, issue_sum8[3]};
      s1_rate   <= {4'd0, issue_rate} + {1'b0, finish_info[I_MV_RATE +: MV_RATE_BITS]};
      s1_weight <= issue_weight;
      s1_final  <= issue_weight == 3'd4;
    end

    // Total of the weight
    if (s1_valid) begin
      s2_total  <= {2'd0, s1_top} + {2'd0, s1_bottom} + {1'd0, s1_rate};
      s2_top    <= s1_top;
      s2_bottom <= s1_bottom;
      s2_weight <= s1_weight;
      s2_final  <= s1_final;
    end

    // Least total, the lower weight winning a tie. The comparison with the
    // block's best is made here too, since no other candidate resolves while
    // this one is in the finishing registers.
    if (s2_valid && (s2_weight == 3'd0 || s2_total < min_total)) begin
      min_total      <= s2_total;
      min_weight     <= s2_weight;
      min_top        <= s2_top;
      min_bottom     <= s2_bottom;
      min_beats_best <= s2_total < best_total;
    end
  end

  // ---- block best ----------------------------------------------------------

  // The earlier accepted candidate wins a tie, and a candidate that was not
  // evaluated is only counted.

  logic              resolve;
  logic [I_BITS-1:0] resolve_info;
  logic              best_valid;
  logic [7:0]        best_tag;
  logic [7:0]        best_context;
  logic [2:0]        best_weight;
  logic [14:0]       best_top;
  logic [14:0]       best_bottom;
  logic [3:0][13:0]  best_sum8;
  logic [4:0]        skip_count;
  logic [7:0]        last_tag;
  logic [7:0]        last_context;
  logic              emit_bank;
  logic              base_valid;
  logic [4:0]        base_skipped;
  logic              better;

  assign resolve      = resolve_evaluated | skip_valid;
  assign resolve_info = resolve_evaluated ? finish_info : skip_info;
  assign base_valid   = ~resolve_info[I_FIRST] & best_valid;
  assign base_skipped = resolve_info[I_FIRST] ? 5'd0 : skip_count;
  assign better       = resolve_evaluated & (~base_valid | min_beats_best);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_valid   <= 1'b0;
      best_valid   <= 1'b0;
      skip_count   <= 5'd0;
      emit_pending <= 1'b0;
    end else begin
      if (pop_skipped) begin
        skip_valid <= 1'b1;
      end else if (skip_valid) begin
        skip_valid <= 1'b0;
      end
      if (resolve) begin
        best_valid <= base_valid | resolve_evaluated;
        if (skip_valid) begin
          skip_count <= (base_skipped == 5'd31) ? 5'd31 : base_skipped + 5'd1;
        end else begin
          skip_count <= base_skipped;
        end
      end
      emit_pending <= resolve & resolve_info[I_LAST];
    end

    if (pop_skipped) begin
      skip_info <= entry_info;
    end

    if (better) begin
      best_tag     <= resolve_info[I_TAG +: 8];
      best_context <= resolve_info[I_CONTEXT +: 8];
      best_weight  <= min_weight;
      best_total   <= min_total;
      best_top     <= min_top;
      best_bottom  <= min_bottom;
      best_sum8    <= min_sum8;
    end
    if (resolve) begin
      last_tag     <= resolve_info[I_TAG +: 8];
      last_context <= resolve_info[I_CONTEXT +: 8];
      emit_bank    <= resolve_info[I_BANK];
    end
  end

  // ---- result register -----------------------------------------------------

  // A last candidate leaves the queue only when no other block's result is
  // waiting, so the result register is always free when it is loaded.

  logic [RES_BITS-1:0] result;

  always_comb begin
    result = '0;
    result[RES_SKIPPED +: 5] = skip_count;
    if (best_valid) begin
      result[RES_TAG +: 8]          = best_tag;
      result[RES_CONTEXT +: 8]      = best_context;
      result[RES_WEIGHT +: 3]       = best_weight;
      result[RES_TOTAL +: 17]       = best_total;
      result[RES_COST_TOP +: 15]    = best_top;
      result[RES_COST_BOTTOM +: 15] = best_bottom;
      result[RES_COST_00 +: 14]     = best_sum8[0];
      result[RES_COST_01 +: 14]     = best_sum8[1];
      result[RES_COST_10 +: 14]     = best_sum8[2];
      result[RES_COST_11 +: 14]     = best_sum8[3];
    end else begin
      result[RES_TAG +: 8]     = last_tag;
      result[RES_CONTEXT +: 8] = last_context;
      result[RES_NONE]         = 1'b1;
    end
  end

  logic taken;

  assign taken = res_valid & res_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= emit_pending | (res_valid & ~res_ready);
    end

    if (!rst_n) begin
      res_data        <= '0;
      result_reserved <= 1'b0;
      block_end       <= 1'b0;
      result_taken    <= 1'b0;
    end else begin
      if (emit_pending) begin
        res_data <= result;
      end
      result_reserved <= (entry_pop & entry_last) | (result_reserved & ~taken);
      block_end       <= emit_pending;
      result_taken    <= taken;
    end
  end

  assign block_end_bank = emit_bank;

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  a_word_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    word_valid |-> (word[63:60] == word_count))
    else $error("cost words out of block order");

  a_no_stray_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ((cost_valid_q & ~(receive_busy ? (4'd1 << receive_engine) : 4'd0)) == 4'd0))
    else $error("cost word from an engine that was not asked");

  a_result_free: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    emit_pending |-> ~res_valid)
    else $error("result register overwritten");

  a_copy_done: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    copy |-> ~issuing & ~s1_valid & ~s2_valid & ~resolve_evaluated)
    else $error("finishing registers overwritten");

endmodule
