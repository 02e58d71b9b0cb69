// ----------------------------------------------------------------------------
// bpr_top_config.sv
// Core configuration banks, commit and status snapshots
// ----------------------------------------------------------------------------

module bpr_top_config
  import bpr_pkg::*;
#(
  localparam int CONFIG_BITS = 93,
  localparam int STATUS_BITS = 53
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // ---- crossings from the APB domain (synchronized levels) -----------------
  input  logic                         commit_request,
  input  logic                         fetch_acknowledge,
  input  logic                         snapshot_acknowledge,
  input  logic [CONFIG_BITS-1:0]       shadow,

  // ---- crossings to the APB domain -----------------------------------------
  output logic                         commit_acknowledge,
  output logic                         fetch_request,
  output logic                         snapshot_request,
  output logic [STATUS_BITS-1:0]       snapshot,

  // ---- banks ---------------------------------------------------------------
  output logic                         config_ready,
  output logic                         active_bank,
  output logic [1:0][WEIGHTS*WEIGHT_BITS-1:0] bank_weights,
  output logic [1:0][WEIGHTS*RATE_BITS-1:0] bank_rates,
  output logic [1:0][2:0]              bank_filter,

  // ---- blocks in flight ----------------------------------------------------
  input  logic                         block_start,
  input  logic                         block_start_bank,
  input  logic                         block_end,
  input  logic                         block_end_bank,

  // ---- status events -------------------------------------------------------
  input  logic                         accepted,
  input  logic                         skipped,
  input  logic                         result_taken,
  input  logic [3:0]                   engines_busy
);

  // ---- banks ---------------------------------------------------------------

  // A configuration word holds the weights in 29:0, the rates in 89:30 and
  // the filter setting in 92:90, as the shadow does.

  logic [1:0][CONFIG_BITS-1:0] bank;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_weights[b] = bank[b][29:0];
      bank_rates[b]   = bank[b][89:30];
      bank_filter[b]  = bank[b][92:90];
    end
  end

  // ---- blocks in flight per bank -------------------------------------------

  logic [1:0][5:0] blocks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        blocks[b] <= blocks[b]
                   + {5'd0, block_start & (block_start_bank == b[0])}
                   - {5'd0, block_end & (block_end_bank == b[0])};
      end
    end
  end

  // ---- fetch after reset and commits ---------------------------------------

  // After reset the core waits for the fetch acknowledge of any earlier
  // fetch to fall, raises its request, and copies the shadow into bank 0 as
  // soon as the acknowledge comes back. The APB side starts no commit while
  // it acknowledges, so the shadow is stable for the copy.
  //
  // A commit is copied into the idle bank in the cycle after the request is
  // seen, once no block in flight uses that bank, and that bank becomes the
  // active one. A block whose first candidate is in the input register is
  // not counted yet, but it was stamped with the active bank: a stamp of the
  // idle bank needs a bank change at this edge, whose acknowledge holds off
  // the next commit for far longer.

  logic fetch_waiting;
  logic idle_bank_free;
  logic commit_now;

  assign idle_bank_free = blocks[~active_bank] == 6'd0;
  assign commit_now = config_ready & commit_request & ~commit_acknowledge & idle_bank_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_waiting      <= 1'b1;
      fetch_request      <= 1'b0;
      config_ready       <= 1'b0;
      active_bank        <= 1'b0;
      commit_acknowledge <= 1'b0;
    end else begin
      if (fetch_waiting && !fetch_acknowledge) begin
        fetch_waiting <= 1'b0;
        fetch_request <= 1'b1;
      end
      if (fetch_request && fetch_acknowledge) begin
        fetch_request <= 1'b0;
        config_ready  <= 1'b1;
      end
      if (commit_now) begin
        active_bank        <= ~active_bank;
        commit_acknowledge <= 1'b1;
      end else if (!commit_request) begin
        commit_acknowledge <= 1'b0;
      end
    end

    if (fetch_request && fetch_acknowledge) begin
      bank[0] <= shadow;
    end else if (commit_now) begin
      bank[~active_bank] <= shadow;
    end
  end

  // ---- status counters and snapshots ---------------------------------------

  // The events are registered where the counters stand, since they come
  // from far across the top and the snapshots are old anyway.

  logic        accepted_event;
  logic        result_event;
  logic        skipped_event;
  logic [15:0] accepted_count;
  logic [15:0] result_count;
  logic [15:0] skipped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_event <= 1'b0;
      result_event   <= 1'b0;
      skipped_event  <= 1'b0;
      accepted_count <= 16'd0;
      result_count   <= 16'd0;
      skipped_count  <= 16'd0;
    end else begin
      accepted_event <= accepted;
      result_event   <= result_taken;
      skipped_event  <= skipped;
      accepted_count <= accepted_count + {15'd0, accepted_event};
      result_count   <= result_count + {15'd0, result_event};
      skipped_count  <= skipped_count + {15'd0, skipped_event};
    end
  end

  // The snapshot holds still from the request until the acknowledge falls.
  // rst_n clears the request without waiting for the acknowledge, while the
  // APB side may still be copying the snapshot. After reset the snapshot
  // therefore stays as it is until the fetch handshake has ended: the fetch
  // request rises after that clear, so its acknowledge falls only after the
  // APB side has taken any copy and dropped its own acknowledge.

  logic snapshot_enable;
  logic snapshot_load;

  assign snapshot_load = snapshot_enable & ~snapshot_request & ~snapshot_acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snapshot_enable  <= 1'b0;
      snapshot_request <= 1'b0;
    end else begin
      if (config_ready && !fetch_request && !fetch_acknowledge) begin
        snapshot_enable <= 1'b1;
      end
      if (snapshot_load) begin
        snapshot_request <= 1'b1;
      end else if (snapshot_request && snapshot_acknowledge) begin
        snapshot_request <= 1'b0;
      end
    end

    if (snapshot_load) begin
      snapshot <= {active_bank, engines_busy, skipped_count, result_count, accepted_count};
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

  a_bank_in_use: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    commit_now |-> (blocks[~active_bank] == 6'd0))
    else $error("commit copied into a bank that blocks still use");

  a_stamp_active: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    commit_now |-> ~(block_start & (block_start_bank == ~active_bank)))
    else $error("commit copied into the bank of a block just started");

  a_block_count: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    block_end |-> (blocks[block_end_bank] != 6'd0))
    else $error("block ended in a bank with no block in flight");

endmodule
