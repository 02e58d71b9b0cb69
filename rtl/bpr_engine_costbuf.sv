// ----------------------------------------------------------------------------
// bpr_engine_costbuf.sv
// Cost buffer FIFO and cost port
// ----------------------------------------------------------------------------

module bpr_engine_costbuf
  import bpr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ---- words from the SATD -------------------------------------------------
  input  logic                      word_valid,
  input  logic [COST_WORD_BITS-1:0] word,

  // ---- room for the sequencer ----------------------------------------------
  input  logic                      take,
  output logic                      room,

  // ---- cost port -----------------------------------------------------------
  input  logic                      request,
  output logic                      cost_valid,
  output logic [COST_WORD_BITS-1:0] cost_data
);

  localparam int COUNT_BITS = $clog2(CANDIDATES_IN_COST + 1);

  // ---- write side ----------------------------------------------------------

  logic [6:0] write_addr;
  logic       word_last;

  assign word_last = word_valid & (word[63:60] == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
    end else if (word_valid) begin
      write_addr <= write_addr + 7'd1;
    end
  end

  // ---- candidate counts ----------------------------------------------------

  // The reserved count runs from a candidate's take until its last word is
  // read. The complete count holds the candidates whose 16 words are all in
  // the buffer and not yet sent.

  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] complete;
  logic                  pending;
  logic                  reading;
  logic [3:0]            read_count;
  logic [6:0]            read_addr;
  logic                  start;
  logic                  release_slot;

  assign room         = reserved < COUNT_BITS'(CANDIDATES_IN_COST);
  assign start        = pending & ~reading & (complete != '0);
  assign release_slot = reading & (read_count == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved   <= '0;
      complete   <= '0;
      pending    <= 1'b0;
      reading    <= 1'b0;
      read_count <= '0;
      read_addr  <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(take) - COUNT_BITS'(release_slot);
      complete <= complete + COUNT_BITS'(word_last) - COUNT_BITS'(start);

      if (request) begin
        pending <= 1'b1;
      end else if (start) begin
        pending <= 1'b0;
      end

      if (start) begin
        reading <= 1'b1;
      end else if (release_slot) begin
        reading <= 1'b0;
      end

      if (reading) begin
        read_count <= read_count + 4'd1;
        read_addr  <= read_addr + 7'd1;
      end
    end
  end

  // ---- register file -------------------------------------------------------

  logic [COST_WORD_BITS-1:0] rdata;

  bpr_rf_128x64 u_cost_rf (
    .clk   (clk),
    .wen   (word_valid),
    .waddr (write_addr),
    .wdata (word),
    .ren   (reading),
    .raddr (read_addr),
    .rdata (rdata)
  );

  // ---- port registers ------------------------------------------------------

  logic read_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done  <= 1'b0;
      cost_valid <= 1'b0;
      cost_data  <= '0;
    end else begin
      read_done  <= reading;
      cost_valid <= read_done;
      if (read_done) begin
        cost_data <= rdata;
      end
    end
  end

  // ---- assertions ----------------------------------------------------------

  // Flops power up in any state, so checks start with the first reset.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && request |-> !pending && !reading && !read_done)
    else $error("cost request before the last one was sent");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && word_valid |-> word[63:60] == write_addr[3:0])
    else $error("cost word out of order");

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    rst_n && $past(rst_n) && take |-> room)
    else $error("candidate taken without room in the cost buffer");

endmodule
