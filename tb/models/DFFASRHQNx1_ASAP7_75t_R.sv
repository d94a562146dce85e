// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.sv
// Simulation model of the kit's flop with asynchronous set and clear
// ============================================================================

module DFFASRHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  // The state is held as Q, so a fill of zeros starts the flop cleared. Set
  // and clear share one asynchronous load because the formal front end takes
  // only one. Set wins where both are low, as in the kit's Liberty, except
  // that a set falling while the clear is held acts from the next clock edge.
  logic state;
  logic load_n;

  assign load_n = RESETN & SETN;

  always @(posedge CLK or negedge load_n) begin
    if (!load_n) begin
      state <= !SETN;
    end else begin
      state <= D;
    end
  end

  assign QN = !state;

endmodule
