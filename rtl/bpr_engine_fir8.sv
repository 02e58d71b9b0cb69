// ----------------------------------------------------------------------------
// bpr_engine_fir8.sv
// 8-tap filter sum in carry-save form
// ----------------------------------------------------------------------------

module bpr_engine_fir8 #(
  parameter  int SAMPLE_WIDTH = 16,
  parameter  int WIDTH        = 23,
  localparam int DIGIT_BITS   = 58
) (
  input  logic [8*SAMPLE_WIDTH-1:0] samples,
  input  logic [DIGIT_BITS-1:0]     digits,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // ---- digit layout --------------------------------------------------------

  // Tap k has DIGITS[k] radix-4 Booth digits from bit OFFSET[k] of the digit
  // word, each as {negative, two, one}. The outer taps are never positive and
  // keep {two, one} only. FIRST[k] is the first partial product of tap k.

  localparam int DIGITS [8] = '{1, 2, 3, 4, 4, 3, 2, 1};
  localparam int OFFSET [8] = '{0, 2, 8, 17, 29, 41, 50, 56};
  localparam int FIRST  [8] = '{0, 1, 3, 6, 10, 14, 17, 19};

  localparam int PRODUCTS = 20;
  localparam int ROWS     = PRODUCTS + 2;

  // ---- partial products ----------------------------------------------------

  // A negative digit adds one at its own weight. That bit goes into the free
  // low bits of the next digit's row, and for the last digit of a tap into
  // one of two correction rows, taps 0 to 3 in the first and 4 to 7 in the
  // second, where no two of them meet.

  logic [WIDTH-1:0] rows [ROWS];

  always_comb begin
    rows = '{default: '0};

    for (int k = 0; k < 8; k++) begin
      logic [WIDTH-1:0] sample;
      sample = WIDTH'($signed(samples[k*SAMPLE_WIDTH +: SAMPLE_WIDTH]));

      for (int i = 0; i < DIGITS[k]; i++) begin
        logic             one;
        logic             two;
        logic             negative;
        logic [WIDTH-1:0] pick;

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

        rows[FIRST[k] + i] = rows[FIRST[k] + i] | ((pick ^ {WIDTH{negative}}) << (2*i));

        if (i + 1 < DIGITS[k]) begin
          rows[FIRST[k] + i + 1][2*i] = negative;
        end else begin
          rows[PRODUCTS + k/4][2*i] = negative;
        end
      end
    end
  end

  // ---- carry-save tree -----------------------------------------------------

  // Each level adds groups of three rows into a sum and a carry row and passes
  // the rest on, until two rows are left. The rows are taken modulo 2^WIDTH,
  // which holds the filter sum exactly. The two rows are registered as they
  // are, and the carry-propagate adder goes into the next stage, because the
  // partial products and the tree fill the first one.

  function automatic int rows_after(int count);
    return 2*(count/3) + count%3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = rows_after(count);
    end
    return count;
  endfunction

  function automatic int tree_levels();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = rows_after(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = tree_levels();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [WIDTH-1:0] term [rows_at(level)];

    if (level == 0) begin : g_leaf
      assign term = rows;
    end else begin : g_adders
      localparam int IN     = rows_at(level - 1);
      localparam int GROUPS = IN/3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].term[3*g];
        assign b = g_level[level-1].term[3*g + 1];
        assign c = g_level[level-1].term[3*g + 2];

        assign term[2*g]     = a ^ b ^ c;
        assign term[2*g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3*GROUPS; r < IN; r++) begin : g_pass
        assign term[r - GROUPS] = g_level[level-1].term[r];
      end
    end
  end

  assign sum   = g_level[LEVELS].term[0];
  assign carry = g_level[LEVELS].term[1];

endmodule
