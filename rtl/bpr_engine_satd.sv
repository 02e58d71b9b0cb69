// ----------------------------------------------------------------------------
// bpr_engine_satd.sv
// 4x4 Hadamard costs of the five weights
// ----------------------------------------------------------------------------

module bpr_engine_satd
  import bpr_pkg::*;
#(
  localparam int N        = SAMPLES_PER_CYCLE,
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int SET_BITS = 16 * 15
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          e_valid,
  input  logic [3:0]                    e_prow,
  input  logic [SEG_BITS-1:0]           e_seg,
  input  logic [WEIGHTS*N*11-1:0]       e_residual,

  output logic                          cost_valid,
  output logic [COST_WORD_BITS-1:0]     cost_word
);

  // ---- row transform -------------------------------------------------------

  // M[i][v] is -1 where i & v has odd parity. With N = 2 each segment is half
  // a block row, and the transform over its two columns is completed in the
  // accumulator, whose sign takes the column offset in.

  logic [WEIGHTS*4*13-1:0] row_next;

  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      for (int v = 0; v < 4; v++) begin
        logic signed [12:0] sum;
        sum = '0;
        for (int i = 0; i < N; i++) begin
          if (^(i[1:0] & v[1:0])) begin
            sum = sum - 13'($signed(e_residual[(j*N + i)*11 +: 11]));
          end else begin
            sum = sum + 13'($signed(e_residual[(j*N + i)*11 +: 11]));
          end
        end
        row_next[(j*4 + v)*13 +: 13] = sum;
      end
    end
  end

  // ---- block position ------------------------------------------------------

  // The accumulator's controls are decoded here and registered with the row
  // transform, because each one fans out to every accumulator bit.

  logic        first_next;
  logic        rotate_next;
  logic        done_next;
  logic [15:0] negate_next;
  logic [3:0]  index_next;

  always_comb begin
    logic [3:0] column;
    logic [1:0] offset;
    logic [1:0] line;

    column      = 4'(32'(e_seg) * N);
    offset      = column[1:0];
    line        = e_prow[1:0];
    first_next  = (line == 2'd0) && (offset == 2'd0);
    rotate_next = (32'(offset) + N == 4);
    done_next   = (line == 2'd3) && rotate_next;
    index_next  = {e_prow[3:2], column[3:2]};

    for (int u = 0; u < 4; u++) begin
      for (int v = 0; v < 4; v++) begin
        negate_next[u*4 + v] = (^(u[1:0] & line)) ^ (^(offset & v[1:0]));
      end
    end
  end

  logic                    f_valid;
  logic                    f_first;
  logic                    f_rotate;
  logic                    f_done;
  logic [15:0]             f_negate;
  logic [3:0]              f_index;
  logic [WEIGHTS*4*13-1:0] f_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f_valid <= 1'b0;
    end else begin
      f_valid <= e_valid;
    end
    f_first  <= first_next;
    f_rotate <= rotate_next;
    f_done   <= done_next;
    f_negate <= negate_next;
    f_index  <= index_next;
    f_row    <= row_next;
  end

  // ---- column transform, accumulated over the block's rows -----------------

  // Each weight keeps four accumulator sets, one per block column. The sets
  // rotate as the block row is completed, so the block under update is
  // always in set 0 and a block that has just completed is in set 3.

  logic [SET_BITS-1:0] sets [WEIGHTS][4];

  for (genvar j = 0; j < WEIGHTS; j++) begin : g_weight
    logic [SET_BITS-1:0] updated;

    always_comb begin
      for (int u = 0; u < 4; u++) begin
        for (int v = 0; v < 4; v++) begin
          logic               negate;
          logic signed [14:0] base;
          logic signed [14:0] term;

          negate = f_negate[u*4 + v];
          base   = f_first ? 15'sd0 : $signed(sets[j][0][(u*4 + v)*15 +: 15]);
          term   = 15'($signed(f_row[(j*4 + v)*13 +: 13]));
          updated[(u*4 + v)*15 +: 15] = negate ? base - term : base + term;
        end
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_set
      logic                set_clk;
      logic                set_enable;
      logic [SET_BITS-1:0] set_next;
      logic [SET_BITS-1:0] set_q;

      if (k == 0) begin : g_head
        assign set_enable = f_valid;
        assign set_next   = f_rotate ? sets[j][1] : updated;
      end else if (k == 3) begin : g_tail
        assign set_enable = f_valid & f_rotate;
        assign set_next   = updated;
      end else begin : g_middle
        assign set_enable = f_valid & f_rotate;
        assign set_next   = sets[j][k+1];
      end

      bpr_clock_gate u_gate_set (
        .clk       (clk),
        .enable    (set_enable),
        .scan_en   (scan_en),
        .gated_clk (set_clk)
      );

      always_ff @(posedge set_clk) begin
        set_q <= set_next;
      end

      assign sets[j][k] = set_q;
    end
  end

  logic       done_q;
  logic [3:0] done_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= f_valid & f_done;
    end
    done_index <= f_index;
  end

  // ---- absolute sum --------------------------------------------------------

  // |T| is taken as (T xor sign) plus the sign, with the signs added as one
  // count, so eight magnitudes go into one adder tree. Each half of the block
  // is summed apart, and the halves are added in the next stage.

  logic [16:0] half_next [WEIGHTS][2];

  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      for (int h = 0; h < 2; h++) begin
        logic [16:0] total;
        logic [3:0]  negatives;
        total     = '0;
        negatives = '0;
        for (int e = 8*h; e < 8*h + 8; e++) begin
          logic [14:0] coefficient;
          coefficient = sets[j][3][e*15 +: 15];
          total       = total + 17'(coefficient[13:0] ^ {14{coefficient[14]}});
          negatives   = negatives + 4'(coefficient[14]);
        end
        half_next[j][h] = total + 17'(negatives);
      end
    end
  end

  logic        sum_valid;
  logic [3:0]  sum_index;
  logic [16:0] sum_q [WEIGHTS][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= done_q;
    end
    sum_index <= done_index;
    sum_q     <= half_next;
  end

  // ---- rounding and saturation ---------------------------------------------

  logic [WEIGHTS*COST_BITS-1:0] cost_next;

  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      logic [17:0] total;
      total = 18'(sum_q[j][0]) + 18'(sum_q[j][1]);
      if (total >= 18'd8190) begin
        cost_next[j*COST_BITS +: COST_BITS] = 12'd4095;
      end else begin
        cost_next[j*COST_BITS +: COST_BITS] = 12'((total + 18'd1) >> 1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid;
    end
    cost_word <= {sum_index, cost_next};
  end

endmodule
