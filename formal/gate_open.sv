// ============================================================================
// gate_open.sv
// Clock gate cell stand-in that never closes
// ============================================================================

// The enable checks look at the gate's enable net in every state, so the
// cell's latch is left out and the gated clock follows the clock. This
// keeps every flop on the one formal clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  assign GCLK = CLK;

endmodule
