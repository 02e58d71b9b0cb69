// ----------------------------------------------------------------------------
// bpr_reset_sync.sv
// Three-stage reset synchronizer
// ----------------------------------------------------------------------------

module bpr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic logic_rst_n
);

  // Assertion and release both pass all three stages. The first stage may be
  // metastable and feeds the second alone. The second closes the ports of
  // the domain one cycle before the third puts its logic into reset.

  logic [2:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[1:0], rst_n};
  end

  assign port_rst_n  = stage[1];
  assign logic_rst_n = stage[2];

endmodule
