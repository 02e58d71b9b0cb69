// ----------------------------------------------------------------------------
// bpr_top_align.sv
// 48-to-25 sample aligner of the top windows
// ----------------------------------------------------------------------------

module bpr_top_align
  import bpr_pkg::*;
(
  input  logic [REF_BEAT_BITS-1:0]    even_word,
  input  logic [REF_BEAT_BITS-1:0]    odd_word,
  input  logic                        swap,
  input  logic [4:0]                  offset,
  output logic [WINDOW_WORD_BITS-1:0] segment
);

  localparam int S = SAMPLE_BITS;
  localparam int B = REF_BEAT_SAMPLES;

  // ---- word order ----------------------------------------------------------

  // The lower word is the even one unless the segment starts in an odd word.

  logic [S-1:0] joined [2*B];

  always_comb begin
    for (int i = 0; i < B; i++) begin
      joined[i]     = swap ? odd_word[S*i +: S]  : even_word[S*i +: S];
      joined[i + B] = swap ? even_word[S*i +: S] : odd_word[S*i +: S];
    end
  end

  // ---- shift by 16, 8, 4, 2 and 1 samples ----------------------------------

  // Each stage keeps only the samples that later stages can still reach. An
  // offset of 16 or more leaves at most 7 to shift, so the top entries of the
  // first stage are never used with offset[4] set.

  logic [S-1:0] by16 [40];
  logic [S-1:0] by8  [32];
  logic [S-1:0] by4  [28];
  logic [S-1:0] by2  [26];
  logic [S-1:0] by1  [25];

  always_comb begin
    for (int i = 0; i < 40; i++) begin
      by16[i] = (offset[4] && i + 16 < 2*B) ? joined[(i + 16) % (2*B)] : joined[i];
    end
    for (int i = 0; i < 32; i++) begin
      by8[i] = offset[3] ? by16[i + 8] : by16[i];
    end
    for (int i = 0; i < 28; i++) begin
      by4[i] = offset[2] ? by8[i + 4] : by8[i];
    end
    for (int i = 0; i < 26; i++) begin
      by2[i] = offset[1] ? by4[i + 2] : by4[i];
    end
    for (int i = 0; i < 25; i++) begin
      by1[i] = offset[0] ? by2[i + 1] : by2[i];
    end
  end

  always_comb begin
    for (int i = 0; i < WINDOW_WORD_SAMPLES; i++) begin
      segment[S*i +: S] = by1[i];
    end
  end

endmodule
