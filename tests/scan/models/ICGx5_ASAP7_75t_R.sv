// ============================================================================
// ICGx5_ASAP7_75t_R.sv
// Shift simulation model of the kit's ICGx5 clock gate
// ============================================================================

// Revision D's flow sizes the history bank gates up from ICGx1 to ICGx5,
// whose function is the same.
module ICGx5_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
