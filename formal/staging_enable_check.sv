// ============================================================================
// staging_enable_check.sv
// Table staging gate against the staging loads
// ============================================================================

module gusto_staging_enable_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [15:0]  in_flow,
  input  logic         inflate_ready,
  input  logic         scan_ev_valid,
  input  logic [1:0]   scan_ev_type,
  input  logic         fifo_valid,
  input  logic         fifo_ready,
  input  logic [1:0]   fifo_type,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic [19:0]  cls_rdata,
  input  logic         decoding,
  input  logic         copy_active,
  input  logic [25:0]  bytes_count,
  input  logic [25:0]  scanned_count,
  input  logic [25:0]  skipped_count
);

  gusto_engine_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .gated_clk     (),
    .rst           (),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_flow       (in_flow),
    .inflate_ready (inflate_ready),
    .in_ready      (),
    .flow          (),
    .scan_ev_valid (scan_ev_valid),
    .scan_ev_type  (scan_ev_type),
    .fifo_valid    (fifo_valid),
    .fifo_ready    (fifo_ready),
    .fifo_type     (fifo_type),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (),
    .cfg_rdata     (),
    .tbl_we        (),
    .tbl_addr      (),
    .tbl_wdata     (),
    .cls_we        (),
    .cls_index     (),
    .cls_wdata     (),
    .cls_rdata     (cls_rdata),
    .decoding      (decoding),
    .copy_active   (copy_active),
    .bytes_count   (bytes_count),
    .scanned_count (scanned_count),
    .skipped_count (skipped_count),
    .busy          ()
  );

  // staging word loads, as the staging flops see them
  logic stage_load;

  assign stage_load = u_ctrl.access & u_ctrl.write & u_ctrl.table_hit & (u_ctrl.word != 3'd7);

  always_comb begin
    assert (!stage_load || u_ctrl.u_stage_gate.enable);
  end

endmodule
