// ----------------------------------------------------------------------------
// bpr_engine_vfilter.sv
// Row history and vertical 8-tap filter
// ----------------------------------------------------------------------------

module bpr_engine_vfilter
  import bpr_pkg::*;
#(
  localparam int N        = SAMPLES_PER_CYCLE,
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int SEGH     = N * 16,
  localparam int ROWH     = SEGMENTS_PER_ROW * SEGH
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [57:0]         taps_l0,
  input  logic [57:0]         taps_l1,

  input  logic                h_valid,
  input  logic                h_first,
  input  logic [4:0]          h_row,
  input  logic [SEG_BITS-1:0] h_seg,
  input  logic [SEGH-1:0]     h_l0,
  input  logic [SEGH-1:0]     h_l1,

  output logic                p_valid,
  output logic                p_first,
  output logic [3:0]          p_prow,
  output logic [SEG_BITS-1:0] p_seg,
  output logic [N*17-1:0]     p_base,
  output logic [N*17-1:0]     p_diff
);

  // ---- coefficient registers -----------------------------------------------

  // The coefficients change under the first segment of a candidate, which is
  // area row 0 and gives no output. As in the horizontal filter they load
  // through a multiplexer, because a clock gate's later clock would shorten
  // the slowest paths of the filter. Each column has its own copy, so that a
  // register drives a single filter. The copies rely on synthesis keeping
  // equal registers apart.

  logic [57:0] coef [2][N];

  always_ff @(posedge clk) begin
    if (h_valid && h_first) begin
      for (int c = 0; c < N; c++) begin
        coef[0][c] <= taps_l0;
        coef[1][c] <= taps_l1;
      end
    end
  end

  // ---- row history ---------------------------------------------------------

  // The history holds the seven rows of H before the current one, in walk
  // order, and shifts by one segment for each valid segment. The oldest
  // segment of each row holds the columns of the current segment, one to
  // seven rows up, and the current segment is the eighth row.

  logic [SEGH-1:0] h_in [2];
  logic [SEGH-1:0] rows [2][8];

  assign h_in[0] = h_l0;
  assign h_in[1] = h_l1;

  for (genvar l = 0; l < 2; l++) begin : g_list
    logic [SEGH-1:0] strip_in [8];

    assign strip_in[1] = h_in[l];
    assign rows[l][0]  = h_in[l];

    for (genvar m = 1; m < 8; m++) begin : g_row
      logic            row_clk;
      logic [ROWH-1:0] strip;

      bpr_clock_gate u_gate_row (
        .clk       (clk),
        .enable    (h_valid),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always_ff @(posedge row_clk) begin
        strip <= {strip[ROWH-SEGH-1:0], strip_in[m]};
      end

      assign rows[l][m] = strip[ROWH-1 -: SEGH];

      if (m < 7) begin : g_next
        assign strip_in[m+1] = strip[ROWH-1 -: SEGH];
      end
    end
  end

  // ---- stage 1: filter sum per sample in carry-save form -------------------

  // rows[l][m] lies m rows above the current one, so tap k takes rows[l][7-k].

  logic [22:0] fir_sum [2][N];
  logic [22:0] fir_carry [2][N];

  for (genvar l = 0; l < 2; l++) begin : g_fir_list
    for (genvar c = 0; c < N; c++) begin : g_column
      logic [8*16-1:0] taps_in;

      for (genvar k = 0; k < 8; k++) begin : g_tap
        assign taps_in[k*16 +: 16] = rows[l][7-k][c*16 +: 16];
      end

      bpr_engine_fir8 #(
        .SAMPLE_WIDTH (16),
        .WIDTH        (23)
      ) u_fir (
        .samples (taps_in),
        .digits  (coef[l][c]),
        .sum     (fir_sum[l][c]),
        .carry   (fir_carry[l][c])
      );
    end
  end

  logic                s1_valid;
  logic                s1_first;
  logic [3:0]          s1_prow;
  logic [SEG_BITS-1:0] s1_seg;
  logic [22:0]         s1_sum [2][N];
  logic [22:0]         s1_carry [2][N];
  logic [3:0]          h_prow;

  assign h_prow = 4'(h_row - 5'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_first <= 1'b0;
    end else begin
      s1_valid <= h_valid & (h_row >= 5'd7);
      s1_first <= h_valid & h_first;
    end
    s1_prow  <= h_prow;
    s1_seg   <= h_seg;
    s1_sum   <= fir_sum;
    s1_carry <= fir_carry;
  end

  // ---- stage 2: carry-propagate sum ----------------------------------------

  // The vertical sum of each list is exact in 23 bits.

  logic                s2_valid;
  logic                s2_first;
  logic [3:0]          s2_prow;
  logic [SEG_BITS-1:0] s2_seg;
  logic [22:0]         s2_sum [2][N];
  logic [22:0]         sum_next [2][N];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < N; c++) begin
        sum_next[l][c] = s1_sum[l][c] + s1_carry[l][c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_first <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_first <= s1_first;
    end
    s2_prow <= s1_prow;
    s2_seg  <= s1_seg;
    s2_sum  <= sum_next;
  end

  // ---- stage 3: list 0 prediction and the difference of the lists ----------

  logic [N*17-1:0] base_next;
  logic [N*17-1:0] diff_next;

  always_comb begin
    for (int c = 0; c < N; c++) begin
      base_next[c*17 +: 17] = s2_sum[0][c][22:6];
      diff_next[c*17 +: 17] = s2_sum[1][c][22:6] - s2_sum[0][c][22:6];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      p_first <= 1'b0;
    end else begin
      p_valid <= s2_valid;
      p_first <= s2_first;
    end
    p_prow <= s2_prow;
    p_seg  <= s2_seg;
    p_base <= base_next;
    p_diff <= diff_next;
  end

endmodule
