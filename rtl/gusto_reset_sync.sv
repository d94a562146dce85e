// ============================================================================
// gusto_reset_sync.sv
// Reset synchronizer, asynchronous assert
// ============================================================================

module gusto_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // The output is also the asynchronous input of the other domain's view.
  /* verilator lint_off SYNCASYNCNET */
  logic stage1;
  logic stage1_n;
  logic stage2_n;
  /* verilator lint_on SYNCASYNCNET */

  // Both stages are kit flops with an asynchronous clear, left out of the
  // scan chains. A behavioural clear acts only on a falling edge, so in
  // simulation from a random start it would miss a reset held low from
  // power-up. The cell models clear at time zero as the silicon does.
  DFFASRHQNx1_ASAP7_75t_R stage1_flop (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  assign stage1 = !stage1_n;

  DFFASRHQNx1_ASAP7_75t_R stage2_flop (
    .CLK    (clk),
    .D      (stage1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign rst_n_out = !stage2_n;

endmodule
