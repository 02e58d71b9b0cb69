// ----------------------------------------------------------------------------
// bpr_top_queue.sv
// In-order candidate queue from dispatch to collector
// ----------------------------------------------------------------------------

module bpr_top_queue #(
  parameter  int WIDTH = 37,
  parameter  int DEPTH = 32,
  localparam int PW    = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [DEPTH-1:0] occupied
);

  // The head entry sits in a register of its own, so that the collector
  // decides on register outputs. The store behind it takes the rest.
  // occupied[i] is set while more than i entries are held, head included,
  // so that the late pop only shifts it and a room test is one bit.

  logic [WIDTH-1:0] entry [DEPTH];
  logic [PW-1:0]    write_pointer;
  logic [PW-1:0]    read_pointer;
  logic [PW:0]      stored;
  logic             head_free;
  logic             refill;
  logic             direct;
  logic             store;

  assign head_free = pop | ~head_valid;
  assign refill    = head_free & (stored != '0);
  assign direct    = head_free & (stored == '0) & push;
  assign store     = push & ~direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
      occupied      <= '0;
    end else begin
      write_pointer <= write_pointer + PW'(store);
      read_pointer  <= read_pointer + PW'(refill);
      stored        <= stored + (PW+1)'(store) - (PW+1)'(refill);
      head_valid    <= ~head_free | refill | direct;
      if (push && !pop) begin
        occupied <= {occupied[DEPTH-2:0], 1'b1};
      end else if (pop && !push) begin
        occupied <= {1'b0, occupied[DEPTH-1:1]};
      end
    end

    if (store) begin
      entry[write_pointer] <= push_data;
    end
    if (refill) begin
      head_data <= entry[read_pointer];
    end else if (direct) begin
      head_data <= push_data;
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

  a_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    push |-> !occupied[DEPTH-1] || pop)
    else $error("candidate queue overflow");

  a_no_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    pop |-> head_valid)
    else $error("candidate queue underflow");

endmodule
