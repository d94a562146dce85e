// ============================================================================
// gusto_skip_select.sv
// Kept rescan select gate of the skip loop
// ============================================================================

// The module is kept whole through synthesis so that its gate and the tied
// input survive for the metal-only respin. Revision A ties change_input low.
(* keep_hierarchy *)
module gusto_skip_select (
  input  logic rescan_request,
  input  logic change_input,
  output logic rescan_select
);

  (* keep *) logic select_gate;

  assign select_gate   = rescan_request | change_input;
  assign rescan_select = select_gate;

endmodule
