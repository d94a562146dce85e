// ============================================================================
// gusto_credit_select.sv
// Kept credit threshold compare of the event merge
// ============================================================================

// The module is kept whole through synthesis so that the tied input
// survives for the metal-only respin. Revision A ties change_input low and
// grants from two credits. Tied high, it grants from four.
(* keep_hierarchy *)
module gusto_credit_select (
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] credits,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       change_input,
  output logic       allowed
);

  assign allowed = (|credits[7:2]) | (credits[1] & !change_input);

endmodule
