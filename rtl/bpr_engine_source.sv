// ----------------------------------------------------------------------------
// bpr_engine_source.sv
// Source tile and prefetched source rows
// ----------------------------------------------------------------------------

module bpr_engine_source
  import bpr_pkg::*;
#(
  localparam int SEG_BITS = $clog2(SEGMENTS_PER_ROW)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // ---- fill port, straight from the pins -----------------------------------
  input  logic                       fill_src_valid,
  input  logic [1:0]                 fill_src_slot,
  input  logic [3:0]                 fill_src_row,
  input  logic [SOURCE_ROW_BITS-1:0] fill_src_data,

  // ---- candidate and pipeline position -------------------------------------
  input  logic [1:0]                 run_slot,
  input  logic                       slot_load,
  input  logic                       a_valid,
  input  logic [4:0]                 a_row,
  input  logic [SEG_BITS-1:0]        a_seg,
  input  logic                       row_start,

  output logic [SOURCE_ROW_BITS-1:0] src_row
);

  // ---- fill edge register --------------------------------------------------

  logic                       fill_clk;
  logic [SOURCE_ROW_BITS-1:0] fill_data_q;

  bpr_clock_gate u_gate_fill (
    .clk       (clk),
    .enable    (fill_src_valid),
    .scan_en   (scan_en),
    .gated_clk (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data_q <= fill_src_data;
  end

  // ---- row fetch -----------------------------------------------------------

  // The source row of an output row is fetched when that row's first segment
  // leaves the aligner, six cycles before it reaches the residual. A fill
  // write wins the tile and the top leaves the cycle after it free, so the
  // read slips by one cycle at most and still lands in time. At N = 4 the
  // next row lands only one cycle after the current one has moved on, so the
  // filter pipeline must not lose a stage without moving this fetch.

  logic [1:0] cand_slot;
  logic       fetch;
  logic [3:0] fetch_row;
  logic       pend;
  logic [5:0] pend_addr;
  logic       taken;
  logic       taken_q;
  logic       read_next;
  logic [5:0] read_addr_next;
  logic       ce_q;
  logic       we_q;
  logic [5:0] addr_q;

  assign fetch_row = 4'(a_row - 5'd7);
  assign fetch     = a_valid & (a_row >= 5'd7) & (a_seg == '0);
  assign taken     = pend & ~we_q;

  assign read_next      = fetch | (pend & ~taken);
  assign read_addr_next = fetch ? {cand_slot, fetch_row} : pend_addr;

  always_ff @(posedge clk) begin
    if (slot_load) begin
      cand_slot <= run_slot;
    end

    if (!rst_n) begin
      pend    <= 1'b0;
      taken_q <= 1'b0;
      ce_q    <= 1'b0;
      we_q    <= 1'b0;
    end else begin
      pend    <= read_next;
      taken_q <= taken;
      ce_q    <= fill_src_valid | read_next;
      we_q    <= fill_src_valid;
    end

    if (fetch) begin
      pend_addr <= read_addr_next;
    end
    addr_q <= fill_src_valid ? {fill_src_slot, fill_src_row} : read_addr_next;
  end

  // ---- tile ----------------------------------------------------------------

  // The macro word has 96 bits more than a source row needs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  bpr_sram_64x256 u_src_tile (
    .clk   (clk),
    .ce    (ce_q),
    .we    (we_q),
    .addr  (addr_q),
    .wdata ({96'b0, fill_data_q}),
    .rdata (rdata)
  );

  // ---- next and current row ------------------------------------------------

  logic                       next_clk;
  logic                       row_clk;
  logic [SOURCE_ROW_BITS-1:0] next_row;

  bpr_clock_gate u_gate_next (
    .clk       (clk),
    .enable    (taken_q),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  bpr_clock_gate u_gate_row (
    .clk       (clk),
    .enable    (row_start),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge next_clk) begin
    next_row <= rdata[SOURCE_ROW_BITS-1:0];
  end

  always_ff @(posedge row_clk) begin
    src_row <= next_row;
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic next_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_full <= 1'b0;
    end else begin
      next_full <= (next_full & ~row_start) | taken_q;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && fetch |-> !pend || taken)
    else $error("source row fetch while the previous one waits");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && taken_q |-> !next_full || row_start)
    else $error("source row fetched before the one ahead of it was used");

  // The tile has no valid bits, so a source row must be read only once the
  // fill of its block has written it. A fill writes each row of its slot
  // once, so a second write of a row starts the slot's next fill.
  logic [63:0] row_filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_filled <= '0;
    end else if (ce_q && we_q) begin
      if (row_filled[addr_q]) begin
        row_filled[{addr_q[5:4], 4'd0} +: 16] <= '0;
      end
      row_filled[addr_q] <= 1'b1;
    end
  end

  a_row_filled: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ce_q && !we_q |-> row_filled[addr_q])
    else $error("source row read before the fill of its block wrote it");

endmodule
