// ----------------------------------------------------------------------------
// bpr_model_pkg.sv
// Reference model of costs and results
// ----------------------------------------------------------------------------

package bpr_model_pkg;

  // ---- types ----------------------------------------------------------------

  typedef struct {
    int w1[5];
    int rate[5];
    int filter_set;
    bit filter_override;
  } bpr_config_t;

  typedef struct {
    int tag;
    bit first;
    bit last;
    bit last_of_ctu;
    int bx;
    int by;
    int mvx[2];
    int mvy[2];
    int filter_set;
    int mv_rate;
    int context_id;
  } bpr_candidate_t;

  // ---- loop bounds ----------------------------------------------------------

  // Loop bounds are variables so that Verilator compiles these loops instead of
  // unrolling them, which multiplies its build time many times over.
  int area_size    = 23;
  int block_size   = 16;
  int tap_count    = 8;
  int weight_count = 5;

  // ---- filter taps ----------------------------------------------------------

  localparam int TAPS [4][16][8] = '{
    // VVC luma
    '{
      '{  0,   0,   0,  64,   0,   0,   0,   0},
      '{  0,   1,  -3,  63,   4,  -2,   1,   0},
      '{ -1,   2,  -5,  62,   8,  -3,   1,   0},
      '{ -1,   3,  -8,  60,  13,  -4,   1,   0},
      '{ -1,   4, -10,  58,  17,  -5,   1,   0},
      '{ -1,   4, -11,  52,  26,  -8,   3,  -1},
      '{ -1,   3,  -9,  47,  31, -10,   4,  -1},
      '{ -1,   4, -11,  45,  34, -10,   4,  -1},
      '{ -1,   4, -11,  40,  40, -11,   4,  -1},
      '{ -1,   4, -10,  34,  45, -11,   4,  -1},
      '{ -1,   4, -10,  31,  47,  -9,   3,  -1},
      '{ -1,   3,  -8,  26,  52, -11,   4,  -1},
      '{  0,   1,  -5,  17,  58, -10,   4,  -1},
      '{  0,   1,  -4,  13,  60,  -8,   3,  -1},
      '{  0,   1,  -3,   8,  62,  -5,   2,  -1},
      '{  0,   1,  -2,   4,  63,  -3,   1,   0}
    },
    // AV1 regular, halved
    '{
      '{  0,   0,   0,  64,   0,   0,   0,   0},
      '{  0,   1,  -3,  63,   4,  -1,   0,   0},
      '{  0,   1,  -5,  61,   9,  -2,   0,   0},
      '{  0,   1,  -6,  58,  14,  -4,   1,   0},
      '{  0,   1,  -7,  55,  19,  -5,   1,   0},
      '{  0,   1,  -7,  51,  24,  -6,   1,   0},
      '{  0,   1,  -8,  47,  29,  -6,   1,   0},
      '{  0,   1,  -7,  42,  33,  -6,   1,   0},
      '{  0,   1,  -7,  38,  38,  -7,   1,   0},
      '{  0,   1,  -6,  33,  42,  -7,   1,   0},
      '{  0,   1,  -6,  29,  47,  -8,   1,   0},
      '{  0,   1,  -6,  24,  51,  -7,   1,   0},
      '{  0,   1,  -5,  19,  55,  -7,   1,   0},
      '{  0,   1,  -4,  14,  58,  -6,   1,   0},
      '{  0,   0,  -2,   9,  61,  -5,   1,   0},
      '{  0,   0,  -1,   4,  63,  -3,   1,   0}
    },
    // AV1 smooth, halved
    '{
      '{  0,   0,   0,  64,   0,   0,   0,   0},
      '{  0,   1,  14,  31,  17,   1,   0,   0},
      '{  0,   0,  13,  31,  18,   2,   0,   0},
      '{  0,   0,  11,  31,  20,   2,   0,   0},
      '{  0,   0,  10,  30,  21,   3,   0,   0},
      '{  0,   0,   9,  29,  22,   4,   0,   0},
      '{  0,   0,   8,  28,  23,   5,   0,   0},
      '{  0,  -1,   8,  27,  24,   6,   0,   0},
      '{  0,  -1,   7,  26,  26,   7,  -1,   0},
      '{  0,   0,   6,  24,  27,   8,  -1,   0},
      '{  0,   0,   5,  23,  28,   8,   0,   0},
      '{  0,   0,   4,  22,  29,   9,   0,   0},
      '{  0,   0,   3,  21,  30,  10,   0,   0},
      '{  0,   0,   2,  20,  31,  11,   0,   0},
      '{  0,   0,   2,  18,  31,  13,   0,   0},
      '{  0,   0,   1,  17,  31,  14,   1,   0}
    },
    // AV1 sharp, halved
    '{
      '{  0,   0,   0,  64,   0,   0,   0,   0},
      '{ -1,   1,  -3,  63,   4,  -1,   1,   0},
      '{ -1,   3,  -6,  62,   8,  -3,   2,  -1},
      '{ -1,   4,  -9,  60,  13,  -5,   3,  -1},
      '{ -2,   5, -11,  58,  19,  -7,   3,  -1},
      '{ -2,   5, -11,  54,  24,  -9,   4,  -1},
      '{ -2,   5, -12,  50,  30, -10,   4,  -1},
      '{ -2,   5, -12,  45,  35, -11,   5,  -1},
      '{ -2,   6, -12,  40,  40, -12,   6,  -2},
      '{ -1,   5, -11,  35,  45, -12,   5,  -2},
      '{ -1,   4, -10,  30,  50, -12,   5,  -2},
      '{ -1,   4,  -9,  24,  54, -11,   5,  -2},
      '{ -1,   3,  -7,  19,  58, -11,   5,  -2},
      '{ -1,   3,  -5,  13,  60,  -9,   4,  -1},
      '{ -1,   2,  -3,   8,  62,  -6,   3,  -1},
      '{  0,   1,  -1,   4,  63,  -3,   1,  -1}
    }
  };

  function automatic int filter_tap(int filter_set, int phase, int k);
    return TAPS[filter_set & 3][phase & 15][k & 7];
  endfunction

  // ---- small helpers --------------------------------------------------------

  function automatic int clamp(int value, int low, int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  function automatic int sign_extend(logic [31:0] field, int width);
    logic [31:0] value;
    value = field << (32 - width);
    return $signed(value) >>> (32 - width);
  endfunction

  function automatic int abs_value(int value);
    return (value < 0) ? -value : value;
  endfunction

  // ---- candidate word -------------------------------------------------------

  function automatic logic [95:0] pack_candidate(bpr_candidate_t c);
    logic [95:0] w;
    w         = '0;
    w[7:0]    = c.tag[7:0];
    w[8]      = c.first;
    w[9]      = c.last;
    w[10]     = c.last_of_ctu;
    w[12:11]  = c.bx[1:0];
    w[14:13]  = c.by[1:0];
    w[28:15]  = c.mvx[0][13:0];
    w[42:29]  = c.mvy[0][13:0];
    w[56:43]  = c.mvx[1][13:0];
    w[70:57]  = c.mvy[1][13:0];
    w[72:71]  = c.filter_set[1:0];
    w[87:73]  = c.mv_rate[14:0];
    w[95:88]  = c.context_id[7:0];
    return w;
  endfunction

  function automatic bpr_candidate_t unpack_candidate(logic [95:0] w);
    bpr_candidate_t c;
    c.tag         = int'(w[7:0]);
    c.first       = w[8];
    c.last        = w[9];
    c.last_of_ctu = w[10];
    c.bx          = int'(w[12:11]);
    c.by          = int'(w[14:13]);
    c.mvx[0]      = sign_extend(32'(w[28:15]), 14);
    c.mvy[0]      = sign_extend(32'(w[42:29]), 14);
    c.mvx[1]      = sign_extend(32'(w[56:43]), 14);
    c.mvy[1]      = sign_extend(32'(w[70:57]), 14);
    c.filter_set  = int'(w[72:71]);
    c.mv_rate     = int'(w[87:73]);
    c.context_id  = int'(w[95:88]);
    return c;
  endfunction

  // ---- pair arithmetic ------------------------------------------------------

  function automatic void pair_costs(const ref int area[2][23][23], const ref int source[16][16],
                                     input int phase_x[2], input int phase_y[2], input int filter_set,
                                     input int w1[5], output int cost[16][5]);
    int horizontal [23][16];
    int prediction [2][16][16];
    int residual   [16][16];
    int row_pass   [4][4];
    int sum;
    int blended;

    // interpolation
    for (int list = 0; list < 2; list++) begin
      for (int r = 0; r < area_size; r++)
        for (int c = 0; c < block_size; c++) begin
          sum = 0;
          for (int k = 0; k < tap_count; k++)
            sum += filter_tap(filter_set, phase_x[list], k) * area[list][r][c + k];
          horizontal[r][c] = sum >>> 2;
        end
      for (int r = 0; r < block_size; r++)
        for (int c = 0; c < block_size; c++) begin
          sum = 0;
          for (int k = 0; k < tap_count; k++)
            sum += filter_tap(filter_set, phase_y[list], k) * horizontal[r + k][c];
          prediction[list][r][c] = sum >>> 6;
        end
    end

    for (int j = 0; j < weight_count; j++) begin
      // blend and residual
      for (int r = 0; r < block_size; r++)
        for (int c = 0; c < block_size; c++) begin
          blended = 16 * prediction[0][r][c] + w1[j] * (prediction[1][r][c] - prediction[0][r][c]) + 128;
          blended = clamp(blended >>> 8, 0, 1023);
          residual[r][c] = blended - source[r][c];
        end

      // 4x4 Hadamard cost
      for (int block = 0; block < block_size; block++) begin
        int top;
        int left;
        int e [4][4];
        top  = 4 * (block / 4);
        left = 4 * (block % 4);
        for (int u = 0; u < 4; u++)
          for (int v = 0; v < 4; v++)
            e[u][v] = residual[top + u][left + v];
        for (int u = 0; u < 4; u++) begin
          row_pass[u][0] = e[u][0] + e[u][1] + e[u][2] + e[u][3];
          row_pass[u][1] = e[u][0] - e[u][1] + e[u][2] - e[u][3];
          row_pass[u][2] = e[u][0] + e[u][1] - e[u][2] - e[u][3];
          row_pass[u][3] = e[u][0] - e[u][1] - e[u][2] + e[u][3];
        end
        sum = 0;
        for (int v = 0; v < 4; v++) begin
          sum += abs_value(row_pass[0][v] + row_pass[1][v] + row_pass[2][v] + row_pass[3][v]);
          sum += abs_value(row_pass[0][v] - row_pass[1][v] + row_pass[2][v] - row_pass[3][v]);
          sum += abs_value(row_pass[0][v] + row_pass[1][v] - row_pass[2][v] - row_pass[3][v]);
          sum += abs_value(row_pass[0][v] - row_pass[1][v] - row_pass[2][v] + row_pass[3][v]);
        end
        cost[block][j] = ((sum + 1) >> 1 > 4095) ? 4095 : (sum + 1) >> 1;
      end
    end
  endfunction

  // ---- window placement -----------------------------------------------------

  // Area origin of a candidate in top window coordinates, from the block's position.
  function automatic void area_origin(input bpr_candidate_t c, input int bx, input int by, input int list,
                                      output int ax, output int ay);
    ax = 16 * bx + (c.mvx[list] >>> 4) - 3 + 32;
    ay = 16 * by + (c.mvy[list] >>> 4) - 3 + 16;
  endfunction

  function automatic void engine_window_origin(input bpr_candidate_t first, input int list,
                                               output int wx, output int wy);
    int ax;
    int ay;
    area_origin(first, first.bx, first.by, list, ax, ay);
    wx = clamp(ax - 4, 0, 96);
    wy = clamp(ay - 4, 0, 64);
  endfunction

  // Costs of one candidate of a block, or evaluated = 0 when an area leaves its engine window.
  function automatic void candidate_costs(input bpr_candidate_t c, input bpr_candidate_t first,
                                          const ref int window[2][96][128], const ref int source[64][64],
                                          input bpr_config_t cfg, output bit evaluated, output int cost[16][5]);
    int area     [2][23][23];
    int block    [16][16];
    int phase_x  [2];
    int phase_y  [2];
    int ax;
    int ay;
    int wx;
    int wy;
    int filter_set;

    evaluated = 1'b1;
    for (int list = 0; list < 2; list++) begin
      area_origin(c, first.bx, first.by, list, ax, ay);
      engine_window_origin(first, list, wx, wy);
      if (ax - wx < 0 || ax - wx > 9 || ay - wy < 0 || ay - wy > 9)
        evaluated = 1'b0;
      phase_x[list] = c.mvx[list] & 15;
      phase_y[list] = c.mvy[list] & 15;
      if (evaluated)
        for (int r = 0; r < area_size; r++)
          for (int col = 0; col < area_size; col++)
            area[list][r][col] = window[list][ay + r][ax + col];
    end

    for (int b = 0; b < block_size; b++)
      for (int j = 0; j < weight_count; j++)
        cost[b][j] = 0;
    if (!evaluated)
      return;

    for (int r = 0; r < block_size; r++)
      for (int col = 0; col < block_size; col++)
        block[r][col] = source[16 * first.by + r][16 * first.bx + col];
    filter_set = cfg.filter_override ? cfg.filter_set : c.filter_set;
    pair_costs(area, block, phase_x, phase_y, filter_set, cfg.w1, cost);
  endfunction

  // ---- block result ---------------------------------------------------------

  function automatic logic [127:0] block_result(input bpr_candidate_t cands[$], const ref int window[2][96][128],
                                                const ref int source[64][64], input bpr_config_t cfg);
    logic [127:0]   result;
    bpr_candidate_t first;
    bit             evaluated;
    bit             found;
    int             cost      [16][5];
    int             sum8      [5][4];
    int             total;
    int             weight;
    int             skipped;
    int             best_total;
    int             best_weight;
    int             best_sum8 [4];
    int             best_tag;
    int             best_context;

    first   = cands[0];
    found   = 1'b0;
    skipped = 0;
    best_total   = 0;
    best_weight  = 0;
    best_tag     = 0;
    best_context = 0;
    for (int q = 0; q < 4; q++)
      best_sum8[q] = 0;

    foreach (cands[i]) begin
      candidate_costs(cands[i], first, window, source, cfg, evaluated, cost);
      if (!evaluated) begin
        skipped++;
        continue;
      end

      // 8x8 sums, quadrant 2*row8 + col8
      for (int j = 0; j < weight_count; j++)
        for (int q = 0; q < 4; q++)
          sum8[j][q] = 0;
      for (int b = 0; b < block_size; b++)
        for (int j = 0; j < weight_count; j++)
          sum8[j][2 * (b / 8) + (b % 4) / 2] += cost[b][j];

      // best weight, lower index on a tie
      weight = 0;
      total  = 0;
      for (int j = 0; j < weight_count; j++) begin
        int candidate_total;
        candidate_total = sum8[j][0] + sum8[j][1] + sum8[j][2] + sum8[j][3] + cfg.rate[j] + cands[i].mv_rate;
        if (j == 0 || candidate_total < total) begin
          total  = candidate_total;
          weight = j;
        end
      end

      // best candidate, earlier on a tie
      if (!found || total < best_total) begin
        found        = 1'b1;
        best_total   = total;
        best_weight  = weight;
        best_tag     = cands[i].tag;
        best_context = cands[i].context_id;
        for (int q = 0; q < 4; q++)
          best_sum8[q] = sum8[weight][q];
      end
    end

    if (!found) begin
      best_tag     = cands[cands.size() - 1].tag;
      best_context = cands[cands.size() - 1].context_id;
    end

    result           = '0;
    result[7:0]      = best_tag[7:0];
    result[15:8]     = best_context[7:0];
    result[18:16]    = best_weight[2:0];
    result[19]       = !found;
    result[24:20]    = (skipped > 31) ? 5'd31 : skipped[4:0];
    result[41:25]    = best_total[16:0];
    result[56:42]    = 15'(best_sum8[0] + best_sum8[1]);
    result[71:57]    = 15'(best_sum8[2] + best_sum8[3]);
    result[85:72]    = best_sum8[0][13:0];
    result[99:86]    = best_sum8[1][13:0];
    result[113:100]  = best_sum8[2][13:0];
    result[127:114]  = best_sum8[3][13:0];
    return result;
  endfunction

  // ---- fill beats -----------------------------------------------------------

  function automatic logic [239:0] ref_beat(const ref int window[2][96][128], input int list, input int beat);
    logic [239:0] data;
    int           index;
    for (int s = 0; s < 24; s++) begin
      index = 24 * beat + s;
      data[10 * s +: 10] = window[list][index / 128][index % 128][9:0];
    end
    return data;
  endfunction

  function automatic logic [127:0] src_beat(const ref int source[64][64], input int beat);
    logic [127:0] data;
    int           index;
    for (int s = 0; s < 8; s++) begin
      index = 8 * beat + s;
      data[16 * s +: 16] = {6'b0, source[index / 64][index % 64][9:0]};
    end
    return data;
  endfunction

  // ---- engine words ---------------------------------------------------------

  // Word 2*row + half of a 32x32 engine window: columns 0 to 24, or 7 to 31.
  function automatic logic [249:0] window_word(const ref int engine_window[32][32], input int address);
    logic [249:0] data;
    int           first_column;
    first_column = (address % 2 == 0) ? 0 : 7;
    for (int s = 0; s < 25; s++)
      data[10 * s +: 10] = engine_window[address / 2][first_column + s][9:0];
    return data;
  endfunction

  function automatic logic [159:0] source_row(const ref int source[16][16], input int row);
    logic [159:0] data;
    for (int s = 0; s < block_size; s++)
      data[10 * s +: 10] = source[row][s][9:0];
    return data;
  endfunction

  function automatic logic [63:0] cost_word(const ref int cost[16][5], input int block);
    logic [63:0] data;
    data[63:60] = block[3:0];
    for (int j = 0; j < weight_count; j++)
      data[12 * j +: 12] = cost[block][j][11:0];
    return data;
  endfunction

endpackage
