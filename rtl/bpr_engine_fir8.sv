// ----------------------------------------------------------------------------
// bpr_engine_fir8.sv
// 8-tap filter pair sums from Booth-coded taps
// ----------------------------------------------------------------------------

module bpr_engine_fir8 #(
  parameter  int SAMPLE_WIDTH = 16,
  parameter  int WIDTH        = 23,
  localparam int DIGIT_BITS   = 58
) (
  input  logic [8*SAMPLE_WIDTH-1:0] samples,
  input  logic [DIGIT_BITS-1:0]     digits,
  output logic [4*WIDTH-1:0]        partial
);

  // ---- digit layout --------------------------------------------------------

  // Tap k has DIGITS[k] radix-4 Booth digits from bit OFFSET[k] of the digit
  // word, each as {negative, two, one}. The outer taps are never positive and
  // keep {two, one} only.

  localparam int DIGITS [8] = '{1, 2, 3, 4, 4, 3, 2, 1};
  localparam int OFFSET [8] = '{0, 2, 8, 17, 29, 41, 50, 56};

  // ---- partial products and pair sums --------------------------------------

  // Each pair of taps is summed apart, and the second stage adds the four
  // pairs. The sums are taken modulo 2^WIDTH, which holds the total exactly.

  always_comb begin
    partial = '0;

    for (int k = 0; k < 8; k++) begin
      logic [WIDTH-1:0] sample;
      sample = WIDTH'($signed(samples[k*SAMPLE_WIDTH +: SAMPLE_WIDTH]));

      for (int i = 0; i < DIGITS[k]; i++) begin
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] pick;
        logic [WIDTH-1:0] row;

        if (k == 0 || k == 7) begin
          one      = digits[OFFSET[k]];
          two      = digits[OFFSET[k] + 1];
          negative = 1'b1;
        end else begin
          one      = digits[OFFSET[k] + 3*i];
          two      = digits[OFFSET[k] + 3*i + 1];
          negative = digits[OFFSET[k] + 3*i + 2];
        end

        pick = ({WIDTH{one}} & sample) | ({WIDTH{two}} & (sample << 1));
        row  = ((pick ^ {WIDTH{negative}}) << (2*i)) + (WIDTH'(negative) << (2*i));

        partial[(k/2)*WIDTH +: WIDTH] = partial[(k/2)*WIDTH +: WIDTH] + row;
      end
    end
  end

endmodule
