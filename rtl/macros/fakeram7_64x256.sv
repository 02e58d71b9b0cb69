// ----------------------------------------------------------------------------
// fakeram7_64x256.sv
// Behavioural model of the 64x256 single-port SRAM
// ----------------------------------------------------------------------------

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // A write cycle also updates rd_out, with the word as it was before the
  // write, so nothing may rely on rd_out across a write.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

endmodule
