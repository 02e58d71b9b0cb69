// ----------------------------------------------------------------------------
// bpr_reset_sync.sv
// Three-stage reset synchronizer and port gate
// ----------------------------------------------------------------------------

module bpr_reset_sync #(
  parameter  int GATES = 1,
  localparam int GW    = GATES > 0 ? GATES : 1
) (
  input  logic          clk,
  input  logic          rst_n,
  output logic [GW-1:0] port_open,
  output logic          port_rst_n,
  output logic          logic_rst_n
);

  // ---- stages --------------------------------------------------------------

  // Assertion and release both pass all three stages. The first stage may be
  // metastable and feeds the second alone. The second closes the ports of
  // the domain one cycle before the third puts its logic into reset.

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign port_rst_n  = stage[1];
  assign logic_rst_n = stage[2];

  // ---- port gate -----------------------------------------------------------

  // The stages power up in any state and pass a reset on only at clock
  // edges, so alone they can leave a port open in the first cycles after
  // power-on. Set-reset flops, cleared by rst_n itself, close the ports at
  // once and release at the edge at which the second stage releases. Each
  // port group has a pair of its own, so that it can sit beside its pins and
  // its first flop, which may be metastable, feeds one flop only.
  // A domain whose bus master shares its reset needs no gate (GATES = 0).

  for (genvar gate = 0; gate < GATES; gate++) begin : gen_gate
    logic gate_first_n;
    logic gate_second_n;

    DFFASRHQNx1_ASAP7_75t_R u_gate_first (
      .CLK    (clk),
      .D      (1'b1),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (gate_first_n)
    );

    DFFASRHQNx1_ASAP7_75t_R u_gate_second (
      .CLK    (clk),
      .D      (~gate_first_n),
      .RESETN (rst_n),
      .SETN   (1'b1),
      .QN     (gate_second_n)
    );

    assign port_open[gate] = ~gate_second_n;
  end

  if (GATES == 0) begin : gen_no_gate
    assign port_open = 1'b1;
  end

endmodule
