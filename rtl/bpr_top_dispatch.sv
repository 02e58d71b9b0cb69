// ----------------------------------------------------------------------------
// bpr_top_dispatch.sv
// Window check, skid buffer, engine choice and descriptors
// ----------------------------------------------------------------------------

module bpr_top_dispatch
  import bpr_pkg::*;
#(
  parameter  int SKID_DEPTH = 2,
  localparam int SW         = $clog2(SKID_DEPTH)
) (
  input  logic                                  clk,
  input  logic                                  port_rst_n,
  input  logic                                  rst_n,

  // ---- newest accepted candidate -------------------------------------------
  input  logic                                  in_valid,
  input  logic [CAND_BITS-1:0]                  in_data,
  input  logic [1:0]                            in_block,
  input  logic                                  in_bank,

  // ---- origin of a block, from its first candidate -------------------------
  input  logic [1:0][7:0]                       origin_column,
  input  logic [1:0][7:0]                       origin_row,
  input  logic                                  origin_evaluated,
  input  logic [1:0][3:0]                       origin_area_column,
  input  logic [1:0][3:0]                       origin_area_row,

  // ---- configuration banks -------------------------------------------------
  input  logic [1:0][WEIGHTS*WEIGHT_BITS-1:0]   bank_weights,
  input  logic [1:0][2:0]                       bank_filter,

  // ---- engines -------------------------------------------------------------
  output logic [3:0]                            desc_valid,
  output logic [3:0][DESC_BITS-1:0]             desc_data,
  input  logic [3:0]                            desc_ready,
  input  logic [3:0]                            done_valid,
  input  logic [3:0]                            done_buf,
  input  logic [3:0]                            busy,
  input  logic [3:0][1:0]                       buf_busy,
  input  logic [3:0]                            candidate_read,

  // ---- state for pacing, fill and status -----------------------------------
  output logic [SW:0]                           skid_count,
  output logic                                  dispatch_pending,
  output logic [1:0]                            buffer_in_use,
  output logic [3:0]                            engines_busy,
  output logic                                  dispatched,
  output logic [1:0]                            dispatched_block,
  output logic                                  skipped,

  // ---- collector queue -----------------------------------------------------
  output logic                                  queue_push,
  output logic [7:0]                            queue_tag,
  output logic [7:0]                            queue_context,
  output logic                                  queue_first,
  output logic                                  queue_last,
  output logic                                  queue_evaluated,
  output logic [1:0]                            queue_engine,
  output logic [MV_RATE_BITS-1:0]               queue_mv_rate,
  output logic                                  queue_bank
);

  // ---- engine input registers ----------------------------------------------

  logic [3:0]      desc_ready_q;
  logic [3:0]      done_valid_q;
  logic [3:0]      done_buf_q;
  logic [3:0]      busy_q;
  logic [3:0][1:0] buf_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready_q <= 4'd0;
      done_valid_q <= 4'd0;
      done_buf_q   <= 4'd0;
      busy_q       <= 4'd0;
      buf_busy_q   <= '0;
    end else begin
      desc_ready_q <= desc_ready;
      done_valid_q <= done_valid;
      done_buf_q   <= done_buf;
      busy_q       <= busy;
      buf_busy_q   <= buf_busy;
    end
  end

  assign engines_busy = busy_q;

  // ---- block window bounds -------------------------------------------------

  // The candidate in the input register always belongs to the newest block,
  // so one set of bounds, written in the cycle after that block's first
  // candidate is accepted, serves the check. A candidate lies in its block's
  // windows when, for both lists, each integer vector part lies between the
  // bounds, that is when origin + vector lies in 0 to 9.

  logic             in_first;
  logic [1:0][10:0] column_low;
  logic [1:0][10:0] column_high;
  logic [1:0][10:0] row_low;
  logic [1:0][10:0] row_high;
  logic [1:0][3:0]  column_offset;
  logic [1:0][3:0]  row_offset;
  logic             block_bank;

  assign in_first = in_data[CAND_FIRST];

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      for (int l = 0; l < 2; l++) begin
        column_low[l]    <= 11'd0 - {{3{origin_column[l][7]}}, origin_column[l]};
        column_high[l]   <= 11'd9 - {{3{origin_column[l][7]}}, origin_column[l]};
        row_low[l]       <= 11'd0 - {{3{origin_row[l][7]}}, origin_row[l]};
        row_high[l]      <= 11'd9 - {{3{origin_row[l][7]}}, origin_row[l]};
        column_offset[l] <= origin_column[l][3:0];
        row_offset[l]    <= origin_row[l][3:0];
      end
      block_bank <= in_bank;
    end
  end

  // ---- window check --------------------------------------------------------

  // The check runs once per candidate, in the cycle after acceptance, and its
  // result travels with the candidate. A first candidate takes it from the
  // origin logic, since its block's bounds are written at the same edge.

  localparam int E_TAG       = 0;
  localparam int E_CONTEXT   = 8;
  localparam int E_FIRST     = 16;
  localparam int E_LAST      = 17;
  localparam int E_FILTER    = 18;
  localparam int E_MV_RATE   = 20;
  localparam int E_PHASES    = 35;
  localparam int E_AREAS     = 51;
  localparam int E_EVALUATED = 67;
  localparam int E_BLOCK     = 68;
  localparam int E_BANK      = 70;
  localparam int ENTRY_BITS  = 71;

  logic [1:0][3:0]       in_area_column;
  logic [1:0][3:0]       in_area_row;
  logic                  in_evaluated;
  logic [ENTRY_BITS-1:0] in_entry;

  always_comb begin
    logic in_window;
    in_window = 1'b1;
    for (int l = 0; l < 2; l++) begin
      logic [10:0] integer_x;
      logic [10:0] integer_y;
      integer_x = {in_data[(l == 0 ? CAND_L0_MVX : CAND_L1_MVX) + MV_BITS - 1],
                   in_data[(l == 0 ? CAND_L0_MVX : CAND_L1_MVX) + 4 +: MV_BITS - 4]};
      integer_y = {in_data[(l == 0 ? CAND_L0_MVY : CAND_L1_MVY) + MV_BITS - 1],
                   in_data[(l == 0 ? CAND_L0_MVY : CAND_L1_MVY) + 4 +: MV_BITS - 4]};
      in_window &= ($signed(integer_x) >= $signed(column_low[l]))
                 & ($signed(integer_x) <= $signed(column_high[l]))
                 & ($signed(integer_y) >= $signed(row_low[l]))
                 & ($signed(integer_y) <= $signed(row_high[l]));
      in_area_column[l] = in_first ? origin_area_column[l] : integer_x[3:0] + column_offset[l];
      in_area_row[l]    = in_first ? origin_area_row[l] : integer_y[3:0] + row_offset[l];
    end
    in_evaluated = in_first ? origin_evaluated : in_window;
  end

  always_comb begin
    in_entry = '0;
    in_entry[E_TAG +: 8]                = in_data[CAND_TAG +: 8];
    in_entry[E_CONTEXT +: 8]            = in_data[CAND_CONTEXT +: 8];
    in_entry[E_FIRST]                   = in_first;
    in_entry[E_LAST]                    = in_data[CAND_LAST];
    in_entry[E_FILTER +: 2]             = in_data[CAND_FILTER +: 2];
    in_entry[E_MV_RATE +: MV_RATE_BITS] = in_data[CAND_MV_RATE +: MV_RATE_BITS];
    for (int l = 0; l < 2; l++) begin
      in_entry[E_PHASES + 8*l +: 4]     = in_data[(l == 0 ? CAND_L0_MVX : CAND_L1_MVX) +: 4];
      in_entry[E_PHASES + 8*l + 4 +: 4] = in_data[(l == 0 ? CAND_L0_MVY : CAND_L1_MVY) +: 4];
      in_entry[E_AREAS + 8*l +: 4]      = in_area_column[l];
      in_entry[E_AREAS + 8*l + 4 +: 4]  = in_area_row[l];
    end
    in_entry[E_EVALUATED]               = in_evaluated;
    in_entry[E_BLOCK +: 2]              = in_block;
    in_entry[E_BANK]                    = in_first ? in_bank : block_bank;
  end

  // ---- skid buffer ---------------------------------------------------------

  // A candidate that cannot go in the cycle after acceptance waits here.

  logic [ENTRY_BITS-1:0] skid_entry [SKID_DEPTH];
  logic [SW-1:0]         skid_read;
  logic [SW-1:0]         skid_write;
  logic                  from_skid;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_pop;
  logic                  push;
  logic                  pop_skid;

  assign from_skid  = skid_count != '0;
  assign head_valid = from_skid | in_valid;
  assign head       = from_skid ? skid_entry[skid_read] : in_entry;

  assign push     = in_valid & ~(~from_skid & head_pop);
  assign pop_skid = from_skid & head_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read  <= '0;
      skid_write <= '0;
    end else begin
      skid_count <= skid_count + (SW+1)'(push) - (SW+1)'(pop_skid);
      skid_read  <= skid_read + SW'(pop_skid);
      skid_write <= skid_write + SW'(push);
    end

    if (in_valid) begin
      skid_entry[skid_write] <= in_entry;
    end
  end

  // ---- engine choice -------------------------------------------------------

  // An engine with an empty descriptor slot holds the credit. An idle one,
  // with nothing held or running and room in its cost buffer, goes before
  // the others, then the lowest index. An engine whose cost buffer holds 8
  // candidates' words cannot start until the collector reads one out, so
  // under result back-pressure it is not idle.

  logic [3:0]      credit;
  logic [3:0][1:0] in_flight [2];
  logic [3:0][3:0] unread;
  logic [3:0]      idle;
  logic [3:0]      eligible;
  logic [3:0]      choice;
  logic            evaluated;
  logic            go;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      idle[e] = credit[e] & (in_flight[0][e] == 2'd0) & (in_flight[1][e] == 2'd0)
              & (unread[e] < 4'(CANDIDATES_IN_COST));
    end
    eligible = (idle != 4'd0) ? idle : credit;
    choice   = eligible & (~eligible + 4'd1);
  end

  assign evaluated = head[E_EVALUATED];
  assign head_pop  = head_valid & (~evaluated | (credit != 4'd0));
  assign go        = head_pop & evaluated;

  assign dispatched       = go;
  assign dispatched_block = head[E_BLOCK +: 2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 4'hF;
    end else begin
      credit <= (credit & ~({4{go}} & choice)) | desc_ready_q;
    end
  end

  // ---- candidates in the cost buffers ----------------------------------------

  // Candidates sent to each engine whose last cost word has not yet come in.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unread <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        unread[e] <= unread[e] + {3'd0, go & choice[e]} - {3'd0, candidate_read[e]};
      end
    end
  end

  // ---- dispatch register ---------------------------------------------------

  // The fields for the engines and those for the collector queue are held
  // apart, so that each group can stand near its users.

  logic                    record_valid;
  logic                    record_push;
  logic [3:0]              record_engine;
  logic [15:0]             record_areas;
  logic [15:0]             record_phases;
  logic [1:0]              record_block;
  logic [1:0]              record_filter;
  logic                    record_bank;
  logic [7:0]              record_tag;
  logic [7:0]              record_context;
  logic                    record_first;
  logic                    record_last;
  logic [MV_RATE_BITS-1:0] record_mv_rate;
  logic                    record_queue_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_push  <= 1'b0;
    end else begin
      record_valid <= go;
      record_push  <= head_pop;
    end
    record_engine     <= choice;
    record_areas      <= head[E_AREAS +: 16];
    record_phases     <= head[E_PHASES +: 16];
    record_block      <= head[E_BLOCK +: 2];
    record_filter     <= head[E_FILTER +: 2];
    record_bank       <= head[E_BANK];
    record_tag        <= head[E_TAG +: 8];
    record_context    <= head[E_CONTEXT +: 8];
    record_first      <= head[E_FIRST];
    record_last       <= head[E_LAST];
    record_mv_rate    <= head[E_MV_RATE +: MV_RATE_BITS];
    record_queue_bank <= head[E_BANK];
  end

  assign dispatch_pending = record_push;
  assign skipped          = record_push & ~record_valid;

  // ---- candidates in flight ------------------------------------------------

  // in_flight counts, per engine and window buffer, the candidates sent and
  // not yet reported done. A candidate in the dispatch register or waiting
  // for dispatch also holds its buffer.

  logic record_buffer;

  assign record_buffer = record_block[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= '{default: '0};
    end else begin
      for (int e = 0; e < 4; e++) begin
        for (int b = 0; b < 2; b++) begin
          in_flight[b][e] <= in_flight[b][e]
                           + {1'b0, record_valid & record_engine[e] & (record_buffer == b[0])}
                           - {1'b0, done_valid_q[e] & (done_buf_q[e] == b[0])};
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      buffer_in_use[b] = (record_valid & (record_buffer == b[0]))
                       | (in_valid & (in_block[0] == b[0]));
      for (int i = 0; i < SKID_DEPTH; i++) begin
        buffer_in_use[b] |= ((SW+1)'(i) < skid_count)
                          & (skid_entry[skid_read + SW'(i)][E_BLOCK] == b[0]);
      end
      for (int e = 0; e < 4; e++) begin
        buffer_in_use[b] |= (in_flight[b][e] != 2'd0) | buf_busy_q[e][b];
      end
    end
  end

  // ---- descriptor registers ------------------------------------------------

  // The weights and the filter override of the block's bank are taken on the
  // way into the descriptor registers, which stand at the engines.

  logic [DESC_BITS-1:0] descriptor;
  logic [2:0]           filter_setting;

  assign filter_setting = bank_filter[record_bank];

  always_comb begin
    descriptor[DESC_L0_COL +: 4]                    = record_areas[3:0];
    descriptor[DESC_L0_ROW +: 4]                    = record_areas[7:4];
    descriptor[DESC_L0_PHASE_X +: 4]                = record_phases[3:0];
    descriptor[DESC_L0_PHASE_Y +: 4]                = record_phases[7:4];
    descriptor[DESC_L1_COL +: 4]                    = record_areas[11:8];
    descriptor[DESC_L1_ROW +: 4]                    = record_areas[15:12];
    descriptor[DESC_L1_PHASE_X +: 4]                = record_phases[11:8];
    descriptor[DESC_L1_PHASE_Y +: 4]                = record_phases[15:12];
    descriptor[DESC_BUFFER]                         = record_block[0];
    descriptor[DESC_GENERATION]                     = ~record_block[1];
    descriptor[DESC_SLOT +: 2]                      = record_block;
    descriptor[DESC_FILTER +: 2]                    = filter_setting[2] ? filter_setting[1:0] : record_filter;
    descriptor[DESC_WEIGHTS +: WEIGHTS*WEIGHT_BITS] = bank_weights[record_bank];
    descriptor[DESC_BANK]                           = record_bank;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!port_rst_n || !rst_n) begin
        desc_valid[e] <= 1'b0;
      end else begin
        desc_valid[e] <= record_valid & record_engine[e];
      end
      if (record_valid && record_engine[e]) begin
        desc_data[e] <= descriptor;
      end
    end
  end

  // ---- collector queue -----------------------------------------------------

  always_comb begin
    queue_push      = record_push;
    queue_tag       = record_tag;
    queue_context   = record_context;
    queue_first     = record_first;
    queue_last      = record_last;
    queue_evaluated = record_valid;
    queue_engine    = {record_engine[3] | record_engine[2], record_engine[3] | record_engine[1]};
    queue_mv_rate   = record_mv_rate;
    queue_bank      = record_queue_bank;
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A candidate that finds nothing ahead of it and an idle engine leaves the
  // top's descriptor register two cycles after acceptance.
  a_trip_descriptor: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ($past(in_valid & ~from_skid & in_evaluated & (idle != 4'd0) & rst_n, 2)
     & $past(port_rst_n))
    |-> (desc_valid != 4'd0))
    else $error("descriptor of a candidate with an idle engine was late");

  a_skid_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    in_valid |-> (skid_count < (SW+1)'(SKID_DEPTH)))
    else $error("skid buffer overflow");

  a_credit_spent: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    go |-> ((choice & credit) != 4'd0))
    else $error("descriptor sent without a credit");

  a_credit_return: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (desc_ready_q & credit) == 4'd0)
    else $error("descriptor credit returned twice");

  for (genvar e = 0; e < 4; e++) begin : g_unread
    a_unread_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
      (unread[e] <= 4'(CANDIDATES_IN_COST + 2)) && !(candidate_read[e] && unread[e] == 4'd0))
      else $error("engine %0d: count of candidates with unread cost words out of range", e);
  end

  for (genvar e = 0; e < 4; e++) begin : g_assert
    for (genvar b = 0; b < 2; b++) begin : g_buffer
      a_done_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
        (done_valid_q[e] & (done_buf_q[e] == b[0])) |-> (in_flight[b][e] != 2'd0))
        else $error("engine %0d reported a candidate of buffer %0d that was never sent", e, b);
    end
  end

endmodule
