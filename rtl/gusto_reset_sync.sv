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
  logic stage2;
  /* verilator lint_on SYNCASYNCNET */

  // These two flops are left out of the scan chains. The asynchronous clear
  // lets the output drop at once while the clock may be stopped.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_out = stage2;

endmodule
