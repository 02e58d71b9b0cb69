// ----------------------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv
// Simulation model of the integrated clock gate
// ----------------------------------------------------------------------------

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic CLK,
  input  logic ENA,
  input  logic SE
);

  logic enable_latched;

  // ---- enable latch, open while CLK is low ---------------------------------

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
