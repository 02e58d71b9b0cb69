// ----------------------------------------------------------------------------
// bpr_top_fill.sv
// Block fill: window origin, top window reads, broadcast
// ----------------------------------------------------------------------------

module bpr_top_fill
  import bpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  port_rst_n,
  input  logic                                  rst_n,

  // ---- first candidate of a block ------------------------------------------
  input  logic                                  start,
  input  logic [CAND_BITS-1:0]                  start_data,
  input  logic [1:0]                            start_block,
  output logic [1:0][7:0]                       origin_column,
  output logic [1:0][7:0]                       origin_row,
  output logic                                  origin_evaluated,
  output logic [1:0][3:0]                       origin_area_column,
  output logic [1:0][3:0]                       origin_area_row,

  // ---- dispatch of the block under fill ------------------------------------
  input  logic                                  dispatched,
  input  logic [1:0]                            dispatched_block,

  // ---- top windows ---------------------------------------------------------
  output logic                                  window_read,
  output logic [1:0][7:0]                       window_even_addr,
  output logic [1:0][7:0]                       window_odd_addr,
  input  logic [1:0][REF_BEAT_BITS-1:0]         window_even_data,
  input  logic [1:0][REF_BEAT_BITS-1:0]         window_odd_data,

  // ---- source region -------------------------------------------------------
  output logic                                  source_read,
  output logic [7:0]                            source_addr,
  input  logic [2*SRC_BEAT_BITS-1:0]            source_data,

  // ---- engine fill, controls per engine and list ---------------------------
  output logic [3:0][1:0]                       fill_window_valid,
  output logic [3:0][1:0]                       fill_window_buf,
  output logic [3:0][1:0]                       fill_window_gen,
  output logic [3:0][1:0][WINDOW_ADDR_BITS-1:0] fill_window_addr,
  output logic [1:0][WINDOW_WORD_BITS-1:0]      fill_window_data,
  output logic                                  fill_source_valid,
  output logic [1:0]                            fill_source_slot,
  output logic [3:0]                            fill_source_row,
  output logic [SOURCE_ROW_BITS-1:0]            fill_source_data,
  output logic                                  fill_done
);

  // Rows stay below 96, so the quotient fits five bits.
  function automatic logic [6:0] divide_by_3(input logic [6:0] value);
    return {5'(value / 7'd3), 2'(value % 7'd3)};
  endfunction

  // Whether low - 16*position <= value <= high - 16*position, with constant
  // bounds for each of the four block positions
  function automatic logic in_range(input logic [9:0] value, input logic [1:0] position,
                                    input int low, input int high);
    logic [3:0] hit;
    for (int p = 0; p < 4; p++) begin
      hit[p] = ($signed(value) >= $signed(10'(low - 16 * p)))
             & ($signed(value) <= $signed(10'(high - 16 * p)));
    end
    return hit[position];
  endfunction

  // ---- window origin -------------------------------------------------------

  // For list L the area starts at ax = 16*bx + mvx/16 + 29 and
  // ay = 16*by + mvy/16 + 13 in the top window, and the engine window at
  // clamp(ax - 4, 0, 96) and clamp(ay - 4, 0, 64). The dispatcher checks a
  // candidate with the sum of its integer vector and origin_column or
  // origin_row, which is the area offset inside the engine window. The first
  // candidate's own offset is 4 unless the window is clamped.
  //
  // The fill starts at the first candidate's area row clamped into the top
  // window, which always lies inside the engine window.

  logic [1:0]      bx;
  logic [1:0]      by;
  logic [1:0][6:0] origin_x;
  logic [1:0][6:0] origin_y;
  logic [1:0][6:0] origin_first_row;
  logic [1:0][4:0] origin_window_row;

  assign bx = start_data[CAND_BX +: 2];
  assign by = start_data[CAND_BY +: 2];

  always_comb begin
    origin_evaluated = 1'b1;
    for (int l = 0; l < 2; l++) begin
      logic [9:0]  integer_x;
      logic [9:0]  integer_y;
      logic [11:0] tx;
      logic [11:0] ty;
      logic [11:0] ay;
      logic [7:0]  column_if_low;
      logic [7:0]  column_if_high;
      logic [7:0]  column_if_inside;
      logic [7:0]  row_if_low;
      logic [7:0]  row_if_high;
      logic [7:0]  row_if_inside;
      logic        low_x;
      logic        high_x;
      logic        low_y;
      logic        high_y;

      integer_x = start_data[(l == 0 ? CAND_L0_MVX : CAND_L1_MVX) + 4 +: MV_BITS - 4];
      integer_y = start_data[(l == 0 ? CAND_L0_MVY : CAND_L1_MVY) + 4 +: MV_BITS - 4];

      tx = {{2{integer_x[9]}}, integer_x} + {6'd0, bx, 4'd0} + 12'd25;
      ty = {{2{integer_y[9]}}, integer_y} + {6'd0, by, 4'd0} + 12'd9;
      ay = {{2{integer_y[9]}}, integer_y} + {6'd0, by, 4'd0} + 12'd13;

      low_x  = tx[11];
      high_x = ~tx[11] & (tx > 12'd96);
      low_y  = ty[11];
      high_y = ~ty[11] & (ty > 12'd64);

      // Each case fits eight signed bits.
      column_if_low    = {2'd0, bx, 4'd0} + 8'd29;
      column_if_high   = {2'd0, bx, 4'd0} - 8'd67;
      column_if_inside = 8'd4 - integer_x[7:0];
      row_if_low       = {2'd0, by, 4'd0} + 8'd13;
      row_if_high      = {2'd0, by, 4'd0} - 8'd51;
      row_if_inside    = 8'd4 - integer_y[7:0];

      origin_x[l]      = low_x ? 7'd0 : (high_x ? 7'd96 : tx[6:0]);
      origin_y[l]      = low_y ? 7'd0 : (high_y ? 7'd64 : ty[6:0]);
      origin_column[l] = low_x ? column_if_low : (high_x ? column_if_high : column_if_inside);
      origin_row[l]    = low_y ? row_if_low : (high_y ? row_if_high : row_if_inside);

      // In a clamped window the offset is ax, or ax - 96, whose low four
      // bits are those of ax, and likewise for ay.
      origin_area_column[l] = (low_x | high_x) ? tx[3:0] + 4'd4 : 4'd4;
      origin_area_row[l]    = (low_y | high_y) ? ty[3:0] + 4'd4 : 4'd4;
      // Evaluated when tx lies in -4 to 101 and ty in -4 to 69, which is
      // checked on the vector alone, ahead of the sums.
      origin_evaluated &= in_range(integer_x, bx, -29, 76) & in_range(integer_y, by, -13, 60);

      if (ay[11]) begin
        origin_first_row[l] = 7'd0;
      end else if (ay > 12'd95) begin
        origin_first_row[l] = 7'd95;
      end else begin
        origin_first_row[l] = ay[6:0];
      end
      origin_window_row[l] = (low_y | high_y) ? origin_first_row[l][4:0] : 5'd4;
    end
  end

  // ---- fill state ----------------------------------------------------------

  logic            window_active;
  logic            source_active;
  logic            first_step;
  logic            slow;
  logic [5:0]      step;
  logic [3:0]      source_row;
  logic [1:0]      block;
  logic [1:0]      block_x;
  logic [1:0]      block_y;
  logic [1:0][6:0] column_start;
  logic [1:0][6:0] row_start;
  logic [1:0][4:0] first_quotient;
  logic [1:0][1:0] first_remainder;
  logic [1:0][4:0] window_row;
  logic [1:0][4:0] row_quotient;
  logic [1:0][1:0] row_remainder;
  logic [1:0][4:0] wrap_quotient;
  logic [1:0][1:0] wrap_remainder;
  logic [1:0][3:0] odd_word;
  logic [1:0][2:0] odd_sample;
  logic            read_valid;
  logic            read_last;
  logic            source_read_valid;

  // ---- top window word addresses -------------------------------------------

  // Window sample s = 128*R + C lies in word s/24. With R = 3a + m and
  // q = s/8 = 48a + 16m + C/8, the word is 16a + (16m + C/8)/3 and the
  // offset 8*((16m + C/8) mod 3) + C mod 8, so only a six-bit division is
  // left per step. Each list keeps the quotient a and remainder m of its
  // current row.

  logic            issue;
  logic            half;
  logic [1:0][4:0] current_quotient;
  logic [1:0][1:0] current_remainder;
  logic [1:0][4:0] next_quotient;
  logic [1:0][1:0] next_remainder;
  logic [1:0][4:0] step_offset;
  logic [1:0]      step_swap;

  assign issue = window_active & ~(slow & read_valid);
  assign half  = step[0];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [3:0] column_word;
      logic [2:0] column_sample;
      logic [5:0] mixed;
      logic [3:0] word_low;
      logic [1:0] word_remainder;
      logic [2:0] even_low;

      current_quotient[l]  = first_step ? first_quotient[l] : row_quotient[l];
      current_remainder[l] = first_step ? first_remainder[l] : row_remainder[l];

      column_word   = half ? odd_word[l] : column_start[l][6:3];
      column_sample = half ? odd_sample[l] : column_start[l][2:0];

      mixed          = {current_remainder[l], column_word};
      word_low       = 4'(mixed / 6'd3);
      word_remainder = 2'(mixed % 6'd3);

      // Word w = {a, word_low}. The odd macro holds it, or its successor, at
      // w/2, and the even macro at (w + 1)/2.
      even_low            = word_low[3:1] + {2'd0, word_low[0]};
      window_odd_addr[l]  = {current_quotient[l], word_low[3:1]};
      window_even_addr[l] = (word_low == 4'd15) ? {current_quotient[l] + 5'd1, 3'd0}
                                                : {current_quotient[l], even_low};
      step_offset[l]      = {word_remainder, column_sample};
      step_swap[l]        = word_low[0];

      // Next row, wrapping from window row 31 to row 0 of the engine window.
      if (window_row[l] == 5'd31) begin
        next_quotient[l]  = wrap_quotient[l];
        next_remainder[l] = wrap_remainder[l];
      end else if (current_remainder[l] == 2'd2) begin
        next_quotient[l]  = current_quotient[l] + 5'd1;
        next_remainder[l] = 2'd0;
      end else begin
        next_quotient[l]  = current_quotient[l];
        next_remainder[l] = current_remainder[l] + 2'd1;
      end
    end
  end

  assign window_read = issue;

  // ---- source row addresses ------------------------------------------------

  // Source rows go out every other cycle, whatever the window fill does.

  logic source_issue;

  assign source_issue = source_active & ~source_read_valid;
  assign source_read  = source_issue;
  assign source_addr  = {block_y, source_row, block_x};

  // ---- sequencing ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_active <= 1'b0;
      source_active <= 1'b0;
      first_step    <= 1'b0;
      slow          <= 1'b0;
    end else if (start) begin
      window_active <= 1'b1;
      source_active <= 1'b1;
      first_step    <= 1'b1;
      slow          <= dispatched & (dispatched_block == start_block);
    end else begin
      if (issue) begin
        first_step <= 1'b0;
        if (step == 6'd63) begin
          window_active <= 1'b0;
        end
      end
      if (source_issue && source_row == 4'd15) begin
        source_active <= 1'b0;
      end
      // Once a candidate of this block is on its way to an engine, that
      // engine may read the buffer under fill, and words go out every other
      // cycle so that its reads get the cycles in between.
      if (dispatched && dispatched_block == block && window_active) begin
        slow <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step         <= 6'd0;
      source_row   <= 4'd0;
      block        <= start_block;
      block_x      <= bx;
      block_y      <= by;
      column_start <= origin_x;
      row_start    <= origin_y;
      window_row   <= origin_window_row;
      for (int l = 0; l < 2; l++) begin
        {first_quotient[l], first_remainder[l]} <= divide_by_3(origin_first_row[l]);
      end
    end else begin
      if (issue) begin
        step <= step + 6'd1;
        for (int l = 0; l < 2; l++) begin
          if (half) begin
            window_row[l]    <= window_row[l] + 5'd1;
            row_quotient[l]  <= next_quotient[l];
            row_remainder[l] <= next_remainder[l];
          end else begin
            row_quotient[l]  <= current_quotient[l];
            row_remainder[l] <= current_remainder[l];
          end
        end
      end
      if (source_issue) begin
        source_row <= source_row + 4'd1;
      end
    end

    // Wrap row and the odd word's column, first needed at step 1. The odd
    // word starts 7 columns further on.
    if (first_step) begin
      for (int l = 0; l < 2; l++) begin
        {wrap_quotient[l], wrap_remainder[l]} <= divide_by_3(row_start[l]);
        odd_word[l]   <= column_start[l][6:3] + {3'd0, column_start[l][2:0] != 3'd0};
        odd_sample[l] <= column_start[l][2:0] - 3'd1;
      end
    end
  end

  // ---- read stage ----------------------------------------------------------

  logic [1:0][4:0]                  read_offset;
  logic [1:0]                       read_swap;
  logic [1:0][WINDOW_ADDR_BITS-1:0] read_addr;
  logic [3:0]                       source_read_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid        <= 1'b0;
      read_last         <= 1'b0;
      source_read_valid <= 1'b0;
    end else begin
      read_valid        <= issue;
      read_last         <= issue & (step == 6'd63);
      source_read_valid <= source_issue;
    end

    if (issue) begin
      for (int l = 0; l < 2; l++) begin
        read_offset[l] <= step_offset[l];
        read_swap[l]   <= step_swap[l];
        read_addr[l]   <= {window_row[l], half};
      end
    end
    if (source_issue) begin
      source_read_row <= source_row;
    end
  end

  // ---- aligners and engine fill registers ----------------------------------

  logic [1:0][WINDOW_WORD_BITS-1:0] aligned;
  logic [SOURCE_ROW_BITS-1:0]       source_samples;

  for (genvar l = 0; l < 2; l++) begin : g_list
    bpr_top_align u_align (
      .even_word (window_even_data[l]),
      .odd_word  (window_odd_data[l]),
      .swap      (read_swap[l]),
      .offset    (read_offset[l]),
      .segment   (aligned[l])
    );
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      source_samples[SAMPLE_BITS*i +: SAMPLE_BITS] = source_data[16*i +: SAMPLE_BITS];
    end
  end

  // Each engine has its own copy of the window fill controls, which stands
  // next to its pins, since the engine registers these far inside its edge.
  // The window words are shared.

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      fill_window_valid <= '0;
    end else begin
      fill_window_valid <= {4{{2{read_valid}}}};
    end

    if (!rst_n) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= read_valid & read_last;
    end

    if (read_valid) begin
      for (int e = 0; e < 4; e++) begin
        fill_window_buf[e]  <= {2{block[0]}};
        fill_window_gen[e]  <= {2{~block[1]}};
        fill_window_addr[e] <= read_addr;
      end
      fill_window_data <= aligned;
    end
  end

  // Source rows pass one more register on their way, which stands between
  // the region macros and the engines. They are written long before an
  // engine reads them, so the cycle costs nothing.

  logic                       source_out_valid;
  logic [1:0]                 source_out_slot;
  logic [3:0]                 source_out_row;
  logic [SOURCE_ROW_BITS-1:0] source_out_data;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      source_out_valid  <= 1'b0;
      fill_source_valid <= 1'b0;
    end else begin
      source_out_valid  <= source_read_valid;
      fill_source_valid <= source_out_valid;
    end

    if (source_read_valid) begin
      source_out_slot <= block;
      source_out_row  <= source_read_row;
      source_out_data <= source_samples;
    end
    if (source_out_valid) begin
      fill_source_slot <= source_out_slot;
      fill_source_row  <= source_out_row;
      fill_source_data <= source_out_data;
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

  a_start_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    start |-> ~window_active & ~source_active & ~read_valid)
    else $error("block fill started while another one runs");

  a_source_first: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (read_valid & read_last) |-> ~source_active & ~source_read_valid)
    else $error("window fill ended before the source rows");

  a_first_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (issue & first_step) |-> (step == 6'd0) & ~half)
    else $error("first fill step is not the first row's even word");

endmodule
