// ============================================================================
// gusto_engine.sv
// One inflate and scan engine
// ============================================================================

module gusto_engine (
  input  logic         clk,
  input  logic         rst_n,
  // scan flops are swapped and stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,

  // beats
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_start,
  input  logic         in_end,
  input  logic         in_abort,
  input  logic [15:0]  in_flow,

  // events
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [63:0]  ev_data,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata,

  // status
  output logic         busy
);

  assign scan_out = 4'b0000;

  logic         gated_clk;
  logic         rst;
  logic         inflate_ready;
  logic [15:0]  flow;

  logic         cmd_valid;
  logic         cmd_ready;
  logic [1:0]   cmd_kind;
  logic [7:0]   cmd_byte;
  logic [8:0]   cmd_length;
  logic [13:0]  cmd_distance;
  logic [3:0]   cmd_reason;
  logic         decoding;

  logic         scan_ev_valid;
  logic [43:0]  scan_ev_data;
  logic [3:0]   event_count;
  logic [43:0]  event_word;

  logic         tbl_we;
  logic [7:0]   tbl_addr;
  logic [255:0] tbl_wdata;
  logic         cls_we;
  logic [5:0]   cls_index;
  logic [19:0]  cls_wdata;
  logic [19:0]  cls_rdata;

  logic [25:0]  bytes_count;
  logic [25:0]  scanned_count;
  logic [25:0]  skipped_count;
  logic         copy_active;

  // ==========================================================================
  // Control
  // ==========================================================================

  gusto_engine_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .in_valid      (in_valid),
    .in_start      (in_start),
    .in_flow       (in_flow),
    .inflate_ready (inflate_ready),
    .in_ready      (in_ready),
    .flow          (flow),
    .scan_ev_valid (scan_ev_valid),
    .scan_ev_type  (scan_ev_data[43:42]),
    .fifo_valid    (ev_valid),
    .fifo_ready    (ev_ready),
    .fifo_type     (event_word[43:42]),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .cls_we        (cls_we),
    .cls_index     (cls_index),
    .cls_wdata     (cls_wdata),
    .cls_rdata     (cls_rdata),
    .decoding      (decoding),
    .copy_active   (copy_active),
    .bytes_count   (bytes_count),
    .scanned_count (scanned_count),
    .skipped_count (skipped_count),
    .busy          (busy)
  );

  // ==========================================================================
  // Inflate
  // ==========================================================================

  gusto_inflate u_inflate (
    .clk          (gated_clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_ready     (inflate_ready),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_abort     (in_abort),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_kind     (cmd_kind),
    .cmd_byte     (cmd_byte),
    .cmd_length   (cmd_length),
    .cmd_distance (cmd_distance),
    .cmd_reason   (cmd_reason),
    .decoding     (decoding)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  gusto_scan u_scan (
    .clk           (gated_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_byte      (cmd_byte),
    .cmd_length    (cmd_length),
    .cmd_distance  (cmd_distance),
    .cmd_reason    (cmd_reason),
    .ev_valid      (scan_ev_valid),
    .ev_data       (scan_ev_data),
    .ev_count      (event_count),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .cls_we        (cls_we),
    .cls_index     (cls_index),
    .cls_wdata     (cls_wdata),
    .cls_rdata     (cls_rdata),
    .bytes_count   (bytes_count),
    .scanned_count (scanned_count),
    .skipped_count (skipped_count),
    .copy_active   (copy_active)
  );

  // ==========================================================================
  // Event queue
  // ==========================================================================

  gusto_event_fifo u_event_fifo (
    .clk       (gated_clk),
    .rst       (rst),
    .in_valid  (scan_ev_valid),
    .in_data   (scan_ev_data),
    .count     (event_count),
    .out_valid (ev_valid),
    .out_ready (ev_ready),
    .out_data  (event_word)
  );

  // Every queued event belongs to the body of the held flow.
  assign ev_data = {2'b00, event_word[43:42], 2'b00, flow, event_word[41:0]};

endmodule
