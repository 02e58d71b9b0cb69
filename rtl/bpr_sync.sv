// ----------------------------------------------------------------------------
// bpr_sync.sv
// Single-bit level synchronizer
// ----------------------------------------------------------------------------

module bpr_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages carry no reset. Every level that crosses is held low by the
  // sending domain's reset, and the receiving logic stays in reset for more
  // cycles than the chain is long.

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++) begin
      stage[i] <= stage[i-1];
    end
  end

  assign q = stage[STAGES-1];

endmodule
