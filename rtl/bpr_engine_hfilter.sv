// ----------------------------------------------------------------------------
// bpr_engine_hfilter.sv
// Horizontal 8-tap filter of both lists
// ----------------------------------------------------------------------------

module bpr_engine_hfilter
  import bpr_pkg::*;
#(
  localparam int N        = SAMPLES_PER_CYCLE,
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int SEGW     = SEGMENT_SAMPLES * SAMPLE_BITS
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [57:0]         taps_l0,
  input  logic [57:0]         taps_l1,
  input  logic                taps_load,

  input  logic                a_valid,
  input  logic                a_first,
  input  logic [4:0]          a_row,
  input  logic [SEG_BITS-1:0] a_seg,
  input  logic [SEGW-1:0]     a_samples_l0,
  input  logic [SEGW-1:0]     a_samples_l1,

  output logic                h_valid,
  output logic                h_first,
  output logic [4:0]          h_row,
  output logic [SEG_BITS-1:0] h_seg,
  output logic [N*16-1:0]     h_l0,
  output logic [N*16-1:0]     h_l1
);

  // ---- coefficient registers -----------------------------------------------

  // These registers launch the slowest paths of the filter. They load through
  // a multiplexer, because a clock gate's later clock would shorten those
  // paths. Each column has its own copy, so that a register drives a single
  // filter. The copies rely on synthesis keeping equal registers apart.

  logic [57:0] coef [2][N];

  always_ff @(posedge clk) begin
    if (taps_load) begin
      for (int c = 0; c < N; c++) begin
        coef[0][c] <= taps_l0;
        coef[1][c] <= taps_l1;
      end
    end
  end

  // ---- stage 1: filter sum per sample in carry-save form -------------------

  logic [SEGW-1:0] samples [2];
  logic [18:0]     fir_sum [2][N];
  logic [18:0]     fir_carry [2][N];

  assign samples[0] = a_samples_l0;
  assign samples[1] = a_samples_l1;

  for (genvar l = 0; l < 2; l++) begin : g_list
    for (genvar c = 0; c < N; c++) begin : g_column
      logic [8*11-1:0] taps_in;

      for (genvar k = 0; k < 8; k++) begin : g_tap
        assign taps_in[k*11 +: 11] = {1'b0, samples[l][(c+k)*SAMPLE_BITS +: SAMPLE_BITS]};
      end

      bpr_engine_fir8 #(
        .SAMPLE_WIDTH (11),
        .WIDTH        (19)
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
  logic [4:0]          s1_row;
  logic [SEG_BITS-1:0] s1_seg;
  logic [18:0]         s1_sum [2][N];
  logic [18:0]         s1_carry [2][N];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= a_valid;
    end
    s1_first <= a_first;
    s1_row   <= a_row;
    s1_seg   <= a_seg;
    s1_sum   <= fir_sum;
    s1_carry <= fir_carry;
  end

  // ---- stage 2: carry-propagate sum and shift ------------------------------

  // The sum is exact in 19 bits, since the horizontal sum before the shift
  // lies in -28644 to 94116.

  logic [N*16-1:0] h_next [2];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      for (int c = 0; c < N; c++) begin
        h_next[l][c*16 +: 16] = 16'($signed(s1_sum[l][c] + s1_carry[l][c]) >>> 2);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      h_valid <= 1'b0;
    end else begin
      h_valid <= s1_valid;
    end
    h_first <= s1_first;
    h_row   <= s1_row;
    h_seg   <= s1_seg;
    h_l0    <= h_next[0];
    h_l1    <= h_next[1];
  end

endmodule
