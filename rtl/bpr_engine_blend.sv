// ----------------------------------------------------------------------------
// bpr_engine_blend.sv
// Weighted blends and source residuals
// ----------------------------------------------------------------------------

module bpr_engine_blend
  import bpr_pkg::*;
#(
  localparam int N        = SAMPLES_PER_CYCLE,
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int WW       = WEIGHTS * WEIGHT_BITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [WW-1:0]              run_weights,

  input  logic                       p_valid,
  input  logic                       p_first,
  input  logic [3:0]                 p_prow,
  input  logic [SEG_BITS-1:0]        p_seg,
  input  logic [N*17-1:0]            p_base,
  input  logic [N*17-1:0]            p_diff,

  input  logic [SOURCE_ROW_BITS-1:0] src_row,

  output logic                       e_valid,
  output logic [3:0]                 e_prow,
  output logic [SEG_BITS-1:0]        e_seg,
  output logic [WEIGHTS*N*11-1:0]    e_residual
);

  // ---- weight register -----------------------------------------------------

  logic          weight_clk;
  logic [WW-1:0] weights;

  bpr_clock_gate u_gate_weights (
    .clk       (clk),
    .enable    (p_first),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weights <= run_weights;
  end

  // ---- blend ---------------------------------------------------------------

  // B = clamp((16 * P0 + w1 * (P1 - P0) + 128) >>> 8, 0, 1023)

  logic [WEIGHTS*N*10-1:0] blend_next;

  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      for (int c = 0; c < N; c++) begin
        logic signed [22:0] product;
        logic signed [15:0] shifted;
        logic [9:0]         sample;

        product = $signed(weights[j*WEIGHT_BITS +: WEIGHT_BITS]) * $signed(p_diff[c*17 +: 17]);
        shifted = 16'((24'($signed({p_base[c*17 +: 17], 4'b0})) + 24'sd128 + 24'(product)) >>> 8);

        if (shifted < 0) begin
          sample = '0;
        end else if (shifted > 16'sd1023) begin
          sample = 10'd1023;
        end else begin
          sample = shifted[9:0];
        end

        blend_next[(j*N + c)*10 +: 10] = sample;
      end
    end
  end

  logic                    b_valid;
  logic [3:0]              b_prow;
  logic [SEG_BITS-1:0]     b_seg;
  logic [WEIGHTS*N*10-1:0] b_sample;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= p_valid;
    end
    b_prow   <= p_prow;
    b_seg    <= p_seg;
    b_sample <= blend_next;
  end

  // ---- residual ------------------------------------------------------------

  logic [N*10-1:0]         source;
  logic [WEIGHTS*N*11-1:0] residual_next;

  assign source = src_row[32'(b_seg)*N*10 +: N*10];

  always_comb begin
    for (int j = 0; j < WEIGHTS; j++) begin
      for (int c = 0; c < N; c++) begin
        residual_next[(j*N + c)*11 +: 11] = {1'b0, b_sample[(j*N + c)*10 +: 10]}
                                          - {1'b0, source[c*10 +: 10]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_valid <= 1'b0;
    end else begin
      e_valid <= b_valid;
    end
    e_prow     <= b_prow;
    e_seg      <= b_seg;
    e_residual <= residual_next;
  end

endmodule
