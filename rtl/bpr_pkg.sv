// ----------------------------------------------------------------------------
// bpr_pkg.sv
// Shared sizes and field layouts
// ----------------------------------------------------------------------------

package bpr_pkg;

  // ---- sizing ---------------------------------------------------------------

  localparam int SAMPLES_PER_CYCLE = 2;
  localparam int SEGMENT_SAMPLES   = SAMPLES_PER_CYCLE + 7;
  localparam int SEGMENTS_PER_ROW  = 16 / SAMPLES_PER_CYCLE;
  localparam int AREA_ROWS         = 23;
  localparam int READS_PER_PAIR    = AREA_ROWS * SEGMENTS_PER_ROW;

  // ---- samples and costs ----------------------------------------------------

  localparam int SAMPLE_BITS   = 10;
  localparam int WEIGHTS       = 5;
  localparam int WEIGHT_BITS   = 6;
  localparam int COST_BITS     = 12;
  localparam int RATE_BITS     = 12;
  localparam int MV_RATE_BITS  = 15;

  // ---- engine memories ------------------------------------------------------

  localparam int WINDOW_WORD_SAMPLES = 25;
  localparam int WINDOW_WORD_BITS    = WINDOW_WORD_SAMPLES * SAMPLE_BITS;
  localparam int WINDOW_ADDR_BITS    = 6;
  localparam int SOURCE_ROW_BITS     = 16 * SAMPLE_BITS;
  localparam int COST_WORD_BITS      = 64;
  localparam int CANDIDATES_IN_COST  = 8;

  // ---- top memories ---------------------------------------------------------

  localparam int REF_BEAT_SAMPLES = 24;
  localparam int REF_BEAT_BITS    = 240;
  localparam int SRC_BEAT_BITS    = 128;
  localparam int REF_BEATS_LIST   = 512;
  localparam int SRC_BEATS_CTU    = 512;

  // ---- descriptor -----------------------------------------------------------

  localparam int DESC_BITS         = 69;
  localparam int DESC_L0_COL       = 0;
  localparam int DESC_L0_ROW       = 4;
  localparam int DESC_L0_PHASE_X   = 8;
  localparam int DESC_L0_PHASE_Y   = 12;
  localparam int DESC_L1_COL       = 16;
  localparam int DESC_L1_ROW       = 20;
  localparam int DESC_L1_PHASE_X   = 24;
  localparam int DESC_L1_PHASE_Y   = 28;
  localparam int DESC_BUFFER       = 32;
  localparam int DESC_GENERATION   = 33;
  localparam int DESC_SLOT         = 34;
  localparam int DESC_FILTER       = 36;
  localparam int DESC_WEIGHTS      = 38;
  localparam int DESC_BANK         = 68;

  // ---- candidate word -------------------------------------------------------

  localparam int CAND_BITS    = 96;
  localparam int CAND_TAG     = 0;
  localparam int CAND_FIRST   = 8;
  localparam int CAND_LAST    = 9;
  localparam int CAND_END     = 10;
  localparam int CAND_BX      = 11;
  localparam int CAND_BY      = 13;
  localparam int CAND_L0_MVX  = 15;
  localparam int CAND_L0_MVY  = 29;
  localparam int CAND_L1_MVX  = 43;
  localparam int CAND_L1_MVY  = 57;
  localparam int CAND_FILTER  = 71;
  localparam int CAND_MV_RATE = 73;
  localparam int CAND_CONTEXT = 88;
  localparam int MV_BITS      = 14;

  // ---- result word ----------------------------------------------------------

  localparam int RES_BITS        = 128;
  localparam int RES_TAG         = 0;
  localparam int RES_CONTEXT     = 8;
  localparam int RES_WEIGHT      = 16;
  localparam int RES_NONE        = 19;
  localparam int RES_SKIPPED     = 20;
  localparam int RES_TOTAL       = 25;
  localparam int RES_COST_TOP    = 42;
  localparam int RES_COST_BOTTOM = 57;
  localparam int RES_COST_00     = 72;
  localparam int RES_COST_01     = 86;
  localparam int RES_COST_10     = 100;
  localparam int RES_COST_11     = 114;

  // ---- scan -----------------------------------------------------------------

  localparam int ENGINE_SCAN_CHAINS = 8;
  localparam int TOP_SCAN_CHAINS    = 37;

endpackage
