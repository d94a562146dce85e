// ============================================================================
// bank_enable_check.sv
// History bank gates against the banks' chip enables
// ============================================================================

module gusto_bank_enable_check (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [7:0]   cmd_byte,
  input  logic [8:0]   cmd_length,
  input  logic [13:0]  cmd_distance,
  input  logic [3:0]   cmd_reason,
  input  logic [3:0]   ev_count,
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [255:0] tbl_wdata,
  input  logic         cls_we,
  input  logic [5:0]   cls_index,
  input  logic [19:0]  cls_wdata
);

  gusto_scan u_scan (
    .clk           (clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (),
    .cmd_kind      (cmd_kind),
    .cmd_byte      (cmd_byte),
    .cmd_length    (cmd_length),
    .cmd_distance  (cmd_distance),
    .cmd_reason    (cmd_reason),
    .ev_valid      (),
    .ev_data       (),
    .ev_count      (ev_count),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .cls_we        (cls_we),
    .cls_index     (cls_index),
    .cls_wdata     (cls_wdata),
    .cls_rdata     (),
    .bytes_count   (),
    .scanned_count (),
    .skipped_count (),
    .copy_active   ()
  );

  // A bank clocked without its gate enable would miss the access, since the
  // macro samples ce only on its gated edge.
  always_comb begin
    assert (!u_scan.u_history.u_bank0.ce || u_scan.u_history.u_bank0_gate.enable);
    assert (!u_scan.u_history.u_bank1.ce || u_scan.u_history.u_bank1_gate.enable);
  end

endmodule
