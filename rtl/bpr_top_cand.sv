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
  input  logic [31:0]          queue_occupied,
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
  logic       in_valid;
  logic       in_first;
  logic       in_last;
  logic       in_end;
  logic [1:0] block;
  logic [1:0] last_block;

  assign accept = cand_valid & cand_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
    accepted_data <= cand_data;
    accepted_bank <= active_bank;
  end

  assign in_first = in_valid & accepted_data[CAND_FIRST];
  assign in_last  = in_valid & accepted_data[CAND_LAST];
  assign in_end   = in_valid & accepted_data[CAND_END];

  // The block number counts behind the input register, so that a
  // candidate's block is known in the cycle after its acceptance and no
  // port reaches the counter. Reset leaves it at 3, and the first block
  // after reset is block 0.
  assign block = last_block + {1'b0, in_first};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_block <= 2'd3;
    end else begin
      last_block <= block;
    end
  end

  assign accepted_valid = in_valid;
  assign accepted_block = block;

  // ---- pacing --------------------------------------------------------------

  // Each wait starts with the flag of the candidate in the input register
  // and is held in a register from the next cycle on.

  logic wait_fill;
  logic wait_buffer;
  logic wait_ctu;
  logic wait_fill_held;
  logic wait_buffer_held;
  logic wait_ctu_held;

  assign wait_fill   = wait_fill_held | in_first;
  assign wait_buffer = wait_buffer_held | in_last;
  assign wait_ctu    = wait_ctu_held | in_end;

  // The CTU's windows and region are released once its end candidate is in
  // and the fill of that block is over.
  assign ctu_release = wait_ctu & ~wait_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_fill_held   <= 1'b0;
      wait_buffer_held <= 1'b0;
      wait_ctu_held    <= 1'b0;
    end else begin
      wait_fill_held   <= wait_fill & ~fill_done;
      wait_buffer_held <= wait_buffer & buffer_in_use[~block[0]];
      wait_ctu_held    <= wait_ctu & ~ctu_release;
    end
  end

  // ---- ready register ------------------------------------------------------

  // No port reaches the register. The flags of a candidate are known only
  // once it sits in the input register, so the ready falls for one cycle
  // after every cycle in which it was high, and the next decision sees the
  // flags of whatever was taken. At most one candidate is then unseen by a
  // decision: the one the register lets in next.
  //
  // The input register and the skid entries behind it hold at most
  // SKID_DEPTH candidates that wait for dispatch. The queue test counts every
  // candidate that is ahead of the collector queue and leaves room for one
  // more. The queue's occupancy comes as a thermometer, so the test reads the
  // bit for the room left after the candidates ahead.

  logic [SW:0]   pending;
  logic [SW+1:0] ahead;
  logic          queue_room;
  logic          ready_state;

  assign pending     = skid_count + (SW+1)'(in_valid);
  assign ahead       = (SW+2)'(pending) + (SW+2)'(dispatch_pending);
  assign ready_state = config_ready & ctu_ready & ~wait_fill & ~wait_buffer & ~wait_ctu
                     & queue_room & (pending < (SW+1)'(SKID_DEPTH));

  always_comb begin
    queue_room = 1'b0;
    for (int i = 0; i <= SKID_DEPTH + 1; i++) begin
      if (ahead == (SW+2)'(i)) begin
        queue_room = ~queue_occupied[QUEUE_DEPTH - 1 - i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      cand_ready <= 1'b0;
    end else begin
      cand_ready <= ready_state & ~cand_ready;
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

  a_ready_gap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    cand_ready |=> ~cand_ready)
    else $error("cand_ready high in two cycles running");

  a_paced: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    accept |-> (config_ready & ctu_ready & ~wait_fill & ~wait_buffer & ~wait_ctu))
    else $error("candidate accepted while the pacing holds the port closed");

  a_fill_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (accept & cand_data[CAND_FIRST]) |-> ~wait_fill)
    else $error("first candidate accepted while a block fill runs");

  a_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    accept |-> (pending < (SW+1)'(SKID_DEPTH)))
    else $error("candidate accepted with the skid buffer full");

  a_queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    accept |-> queue_room)
    else $error("candidate accepted without room in the collector queue");

endmodule
