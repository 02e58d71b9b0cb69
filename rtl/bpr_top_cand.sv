// ----------------------------------------------------------------------------
// bpr_top_cand.sv
// Candidate input register and acceptance pacing
// ----------------------------------------------------------------------------

module bpr_top_cand
  import bpr_pkg::*;
#(
  parameter  int SKID_DEPTH = 2,
  localparam int SW         = $clog2(SKID_DEPTH)
) (
  input  logic                 clk,
  input  logic                 port_rst_n,
  input  logic                 rst_n,

  // ---- candidate port ------------------------------------------------------
  input  logic                 cand_valid,
  output logic                 cand_ready,
  input  logic [CAND_BITS-1:0] cand_data,

  // ---- acceptance conditions -----------------------------------------------
  input  logic                 config_ready,
  input  logic                 ctu_ready,
  input  logic                 fill_done,
  input  logic [1:0]           buffer_in_use,
  input  logic [SW:0]          skid_count,
  input  logic                 dispatch_pending,
  input  logic [5:0]           queue_count,
  input  logic                 active_bank,

  // ---- newest accepted candidate -------------------------------------------
  output logic                 accepted_valid,
  output logic [CAND_BITS-1:0] accepted_data,
  output logic [1:0]           accepted_block,
  output logic                 accepted_bank,

  output logic                 ctu_release
);

  localparam int QUEUE_DEPTH = 32;

  // ---- input register ------------------------------------------------------

  logic       accept;
  logic       accept_first;
  logic       accept_last;
  logic       accept_end;
  logic       in_valid;
  logic [1:0] block;

  assign accept       = cand_valid & cand_ready;
  assign accept_first = accept & cand_data[CAND_FIRST];
  assign accept_last  = accept & cand_data[CAND_LAST];
  assign accept_end   = accept & cand_data[CAND_END];

  // The block number counts at the port, so that a candidate's block is known
  // in the cycle after its acceptance. Reset leaves it at 3, and the first
  // block after reset is block 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      block    <= 2'd3;
    end else begin
      in_valid <= accept;
      block    <= block + {1'b0, accept_first};
    end
    accepted_data <= cand_data;
    accepted_bank <= active_bank;
  end

  assign accepted_valid = in_valid;
  assign accepted_block = block;

  // ---- pacing --------------------------------------------------------------

  logic wait_fill;
  logic wait_buffer;
  logic wait_ctu;

  // The CTU's windows and region are released once its end candidate is in
  // and the fill of that block is over.
  assign ctu_release = wait_ctu & ~wait_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_fill   <= 1'b0;
      wait_buffer <= 1'b0;
      wait_ctu    <= 1'b0;
    end else begin
      wait_fill   <= accept_first | (wait_fill & ~fill_done);
      wait_buffer <= accept_last | (wait_buffer & buffer_in_use[~block[0]]);
      wait_ctu    <= accept_end | (wait_ctu & ~ctu_release);
    end
  end

  // ---- ready register ------------------------------------------------------

  // Only the flags of the candidate taken in this cycle pass through logic
  // on their way to the register, to fit the late input arrival. Everything
  // else comes from registers.
  //
  // The input register and the skid entries behind it hold at most
  // SKID_DEPTH candidates that wait for dispatch. The queue test counts every
  // candidate that is ahead of the collector queue, and leaves room for the
  // one that may be taken in this cycle and the one the register may still
  // let in.

  logic [SW:0] pending;
  logic        pending_full;
  logic        queue_room;
  logic        ready_state;

  assign pending      = skid_count + (SW+1)'(in_valid);
  assign pending_full = pending == (SW+1)'(SKID_DEPTH - 1);
  assign queue_room   = (7'(queue_count) + 7'(pending) + 7'(dispatch_pending)) <= 7'(QUEUE_DEPTH - 2);
  assign ready_state  = config_ready & ctu_ready & ~wait_fill & ~wait_buffer & ~wait_ctu
                      & queue_room & (pending < (SW+1)'(SKID_DEPTH));

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ready_state
                  & ~(accept & (cand_data[CAND_FIRST] | cand_data[CAND_LAST]
                              | cand_data[CAND_END] | pending_full));
    end
  end

  // ---- assertions ----------------------------------------------------------

  a_fill_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept_first |-> ~wait_fill)
    else $error("first candidate accepted while a block fill runs");

  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    accept |-> (pending < (SW+1)'(SKID_DEPTH)))
    else $error("candidate accepted with the skid buffer full");

endmodule
