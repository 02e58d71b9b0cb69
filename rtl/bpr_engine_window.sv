// ----------------------------------------------------------------------------
// bpr_engine_window.sv
// Window memories, fill port and segment aligner
// ----------------------------------------------------------------------------

module bpr_engine_window
  import bpr_pkg::*;
#(
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW),
  localparam int OFFSETS  = WINDOW_WORD_SAMPLES - SEGMENT_SAMPLES + 1,
  localparam int SEL_BITS = $clog2(OFFSETS),
  localparam int SEGW     = SEGMENT_SAMPLES * SAMPLE_BITS
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // ---- fill ports, straight from the pins ----------------------------------
  input  logic                        fill_l0_valid,
  input  logic                        fill_l0_buf,
  input  logic                        fill_l0_gen,
  input  logic [WINDOW_ADDR_BITS-1:0] fill_l0_addr,
  input  logic [WINDOW_WORD_BITS-1:0] fill_l0_data,
  input  logic                        fill_l1_valid,
  input  logic                        fill_l1_buf,
  input  logic                        fill_l1_gen,
  input  logic [WINDOW_ADDR_BITS-1:0] fill_l1_addr,
  input  logic [WINDOW_WORD_BITS-1:0] fill_l1_data,

  // ---- registered fill, for the word-valid bits ----------------------------
  output logic [1:0]                  fill_valid_q,
  output logic [1:0]                  fill_buf_q,
  output logic [1:0]                  fill_gen_q,
  output logic [WINDOW_ADDR_BITS-1:0] fill_l0_addr_q,
  output logic [WINDOW_ADDR_BITS-1:0] fill_l1_addr_q,
  output logic [3:0]                  write_busy,

  // ---- reads from the sequencer --------------------------------------------
  input  logic                        rd_next_valid,
  input  logic                        rd_next_buf,
  input  logic [WINDOW_ADDR_BITS-1:0] rd_next_addr_l0,
  input  logic [WINDOW_ADDR_BITS-1:0] rd_next_addr_l1,
  input  logic                        rd_taken,
  input  logic                        rd_buf,
  input  logic                        rd_first,
  input  logic [4:0]                  rd_row,
  input  logic [SEG_BITS-1:0]         rd_seg,
  input  logic [SEL_BITS-1:0]         rd_sel_l0,
  input  logic [SEL_BITS-1:0]         rd_sel_l1,

  // ---- aligned segments ----------------------------------------------------
  output logic                        first_load,
  output logic                        a_valid,
  output logic                        a_first,
  output logic [4:0]                  a_row,
  output logic [SEG_BITS-1:0]         a_seg,
  output logic [SEGW-1:0]             a_samples_l0,
  output logic [SEGW-1:0]             a_samples_l1
);

  // ---- fill edge registers -------------------------------------------------

  logic [WINDOW_WORD_BITS-1:0] fill_l0_data_q;
  logic [WINDOW_WORD_BITS-1:0] fill_l1_data_q;
  logic                        fill_l0_clk;
  logic                        fill_l1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
    end else begin
      fill_valid_q <= {fill_l1_valid, fill_l0_valid};
    end
    fill_buf_q     <= {fill_l1_buf, fill_l0_buf};
    fill_gen_q     <= {fill_l1_gen, fill_l0_gen};
    fill_l0_addr_q <= fill_l0_addr;
    fill_l1_addr_q <= fill_l1_addr;
  end

  bpr_clock_gate u_gate_fill_l0 (
    .clk       (clk),
    .enable    (fill_l0_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_l0_clk)
  );

  bpr_clock_gate u_gate_fill_l1 (
    .clk       (clk),
    .enable    (fill_l1_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_l1_clk)
  );

  always_ff @(posedge fill_l0_clk) begin
    fill_l0_data_q <= fill_l0_data;
  end

  always_ff @(posedge fill_l1_clk) begin
    fill_l1_data_q <= fill_l1_data;
  end

  // ---- macro inputs --------------------------------------------------------

  // A fill word is written in the cycle after it reaches the pin and takes
  // its macro from any read planned for that cycle. The read stays in the
  // sequencer and goes out again in the next cycle.

  logic [3:0]                  write_now;
  logic [3:0]                  ce_q;
  logic [3:0]                  we_q;
  logic [WINDOW_ADDR_BITS-1:0] addr_q [4];

  assign write_now = {fill_l1_valid &  fill_l1_buf,
                      fill_l1_valid & !fill_l1_buf,
                      fill_l0_valid &  fill_l0_buf,
                      fill_l0_valid & !fill_l0_buf};

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!rst_n) begin
        ce_q[m] <= 1'b0;
        we_q[m] <= 1'b0;
      end else begin
        ce_q[m] <= write_now[m] | (rd_next_valid & (rd_next_buf == m[0]));
        we_q[m] <= write_now[m];
      end
    end

    addr_q[0] <= write_now[0] ? fill_l0_addr : rd_next_addr_l0;
    addr_q[1] <= write_now[1] ? fill_l0_addr : rd_next_addr_l0;
    addr_q[2] <= write_now[2] ? fill_l1_addr : rd_next_addr_l1;
    addr_q[3] <= write_now[3] ? fill_l1_addr : rd_next_addr_l1;
  end

  assign write_busy = we_q;

  // ---- macros --------------------------------------------------------------

  // The macro word has six bits more than a window word needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] rdata [4];
  /* verilator lint_on UNUSEDSIGNAL */

  bpr_sram_64x256 u_win_l0_b0 (
    .clk   (clk),
    .ce    (ce_q[0]),
    .we    (we_q[0]),
    .addr  (addr_q[0]),
    .wdata ({6'b0, fill_l0_data_q}),
    .rdata (rdata[0])
  );

  bpr_sram_64x256 u_win_l0_b1 (
    .clk   (clk),
    .ce    (ce_q[1]),
    .we    (we_q[1]),
    .addr  (addr_q[1]),
    .wdata ({6'b0, fill_l0_data_q}),
    .rdata (rdata[1])
  );

  bpr_sram_64x256 u_win_l1_b0 (
    .clk   (clk),
    .ce    (ce_q[2]),
    .we    (we_q[2]),
    .addr  (addr_q[2]),
    .wdata ({6'b0, fill_l1_data_q}),
    .rdata (rdata[2])
  );

  bpr_sram_64x256 u_win_l1_b1 (
    .clk   (clk),
    .ce    (ce_q[3]),
    .we    (we_q[3]),
    .addr  (addr_q[3]),
    .wdata ({6'b0, fill_l1_data_q}),
    .rdata (rdata[3])
  );

  // ---- data stage ----------------------------------------------------------

  logic                d_valid;
  logic                d_first;
  logic [4:0]          d_row;
  logic [SEG_BITS-1:0] d_seg;
  logic                d_buf;
  logic [SEL_BITS-1:0] d_sel_l0;
  logic [SEL_BITS-1:0] d_sel_l1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else begin
      d_valid <= rd_taken;
    end
    d_first  <= rd_first;
    d_row    <= rd_row;
    d_seg    <= rd_seg;
    d_buf    <= rd_buf;
    d_sel_l0 <= rd_sel_l0;
    d_sel_l1 <= rd_sel_l1;
  end

  assign first_load = d_valid & d_first;

  // ---- aligner -------------------------------------------------------------

  logic [WINDOW_WORD_BITS-1:0] word_l0;
  logic [WINDOW_WORD_BITS-1:0] word_l1;
  logic [SEGW-1:0]             segment_l0;
  logic [SEGW-1:0]             segment_l1;

  assign word_l0 = d_buf ? rdata[1][WINDOW_WORD_BITS-1:0] : rdata[0][WINDOW_WORD_BITS-1:0];
  assign word_l1 = d_buf ? rdata[3][WINDOW_WORD_BITS-1:0] : rdata[2][WINDOW_WORD_BITS-1:0];

  always_comb begin
    segment_l0 = word_l0[SEGW-1:0];
    segment_l1 = word_l1[SEGW-1:0];
    for (int o = 1; o < OFFSETS; o++) begin
      if (d_sel_l0 == SEL_BITS'(o)) begin
        segment_l0 = word_l0[o*SAMPLE_BITS +: SEGW];
      end
      if (d_sel_l1 == SEL_BITS'(o)) begin
        segment_l1 = word_l1[o*SAMPLE_BITS +: SEGW];
      end
    end
  end

  // ---- aligned segment register --------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= d_valid;
    end
    a_first      <= d_first;
    a_row        <= d_row;
    a_seg        <= d_seg;
    a_samples_l0 <= segment_l0;
    a_samples_l1 <= segment_l1;
  end

endmodule
