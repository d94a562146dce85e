// ============================================================================
// gate_check.sv
// Engine clock gate against its enable and test_mode
// ============================================================================

module gusto_gate_check (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  gusto_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // inputs as the gate's latch last saw them, while clk was low
  logic seen_low    = 1'b0;
  logic enable_low  = 1'b0;
  logic test_low    = 1'b0;

  always @($global_clock) begin
    if (!clk) begin
      seen_low   <= 1'b1;
      enable_low <= enable;
      test_low   <= test_enable;
    end
  end

  // Functional mode closes the gate without an enable (gusto-dpi
  // Specification, section 4.3), and test_mode opens it whatever the enable
  // (Integration Notes, section 7.2).
  always @(*) begin
    if (seen_low && clk) begin
      if (test_low || enable_low) begin
        assert (gated_clk);
      end else begin
        assert (!gated_clk);
      end
    end
    if (!clk) begin
      assert (!gated_clk);
    end
  end

endmodule
