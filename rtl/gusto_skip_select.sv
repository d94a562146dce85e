// ============================================================================
// gusto_skip_select.sv
// Kept rescan select and change 1 enable gates
// ============================================================================

// The module is kept whole through synthesis so that its gates and the tied
// enable survive for the metal-only respin. Revision A ties change_enable
// low, which holds the copy unit's change 1 sequencing dormant. Change 1
// moves that one input to a tie-high cell.
(* keep_hierarchy *)
module gusto_skip_select (
  input  logic rescan_request,
  input  logic flag_request,
  input  logic check_request,
  input  logic full_request,
  input  logic change_enable,
  output logic rescan_select,
  output logic flag_trigger,
  output logic check_hold,
  output logic full_scan
);

  (* keep *) logic flag_gate;
  (* keep *) logic check_gate;
  (* keep *) logic full_gate;
  (* keep *) logic select_gate;

  assign flag_gate   = flag_request & change_enable;
  assign check_gate  = check_request & change_enable;
  assign full_gate   = full_request & change_enable;
  assign select_gate = rescan_request | flag_gate;

  assign rescan_select = select_gate;
  assign flag_trigger  = flag_gate;
  assign check_hold    = check_gate;
  assign full_scan     = full_gate;

endmodule
