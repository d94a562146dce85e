// ============================================================================
// gusto_scan.sv
// Back half of the engine: copy unit and matcher
// ============================================================================

module gusto_scan (
  input  logic         clk,
  input  logic         rst,
  // commands from the front
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_kind,
  input  logic [7:0]   cmd_byte,
  input  logic [8:0]   cmd_length,
  input  logic [13:0]  cmd_distance,
  input  logic [3:0]   cmd_reason,
  // events to the engine's queue
  output logic         ev_valid,
  output logic [43:0]  ev_data,
  input  logic [3:0]   ev_count,
  // table and class map access
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [255:0] tbl_wdata,
  input  logic         cls_we,
  input  logic [5:0]   cls_index,
  input  logic [19:0]  cls_wdata,
  output logic [19:0]  cls_rdata,
  // status
  output logic [25:0]  bytes_count,
  output logic [25:0]  scanned_count,
  output logic [25:0]  skipped_count,
  output logic         copy_active
);

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  logic [719:0]      slot_data;
  logic              produce_valid;
  logic [1:0]        produce_slot;
  logic [15:0]       produce_lanes;
  logic [239:0]      produce_data;

  logic              history_read;
  logic              history_write_request;
  logic              history_write_bank;
  logic [7:0]        history_address;
  logic [255:0]      history_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0]      history_bank0;
  logic [255:0]      history_bank1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [239:0]      history_lanes0;
  logic [239:0]      history_lanes1;

  logic              scan_valid;
  logic [1:0]        scan_kind;
  logic [7:0]        scan_byte;
  logic [25:0]       scan_position;
  logic              scan_literal;
  logic [5:0]        scan_limit;
  logic [1:0]        scan_slot;
  logic [1:0]        scan_tag;

  logic              result_valid;
  logic [5:0]        result_depth;
  logic              result_flag;
  logic [15:0]       result_id;
  logic [25:0]       result_position;
  logic [1:0]        result_slot;
  logic [3:0]        result_lane;
  logic              result_match;
  logic              result_head_done;
  logic [1:0]        result_tag;
  logic [1:0]        scan_pending;
  logic [2:0]        slot_pending;
  logic              matcher_busy;

  logic              body_start;
  logic              slow_valid;
  logic [3:0]        slow_reason;
  logic              end_valid;

  // The summary bits are written for the metal-only change and not read back.
  assign history_lanes0 = history_bank0[239:0];
  assign history_lanes1 = history_bank1[239:0];

  // ==========================================================================
  // Units
  // ==========================================================================

  gusto_copy_unit u_copy_unit (
    .clk                   (clk),
    .rst                   (rst),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (cmd_ready),
    .cmd_kind              (cmd_kind),
    .cmd_byte              (cmd_byte),
    .cmd_length            (cmd_length),
    .cmd_distance          (cmd_distance),
    .cmd_reason            (cmd_reason),
    .slot_data             (slot_data),
    .produce_valid         (produce_valid),
    .produce_slot          (produce_slot),
    .produce_lanes         (produce_lanes),
    .produce_data          (produce_data),
    .history_read          (history_read),
    .history_write_request (history_write_request),
    .history_write_bank    (history_write_bank),
    .history_address       (history_address),
    .history_write_data    (history_write_data),
    .history_bank0         (history_lanes0),
    .history_bank1         (history_lanes1),
    .scan_valid            (scan_valid),
    .scan_kind             (scan_kind),
    .scan_byte             (scan_byte),
    .scan_position         (scan_position),
    .scan_literal          (scan_literal),
    .scan_limit            (scan_limit),
    .scan_slot             (scan_slot),
    .scan_tag              (scan_tag),
    .head_done             (result_head_done),
    .head_done_tag         (result_tag),
    .scan_pending          (scan_pending),
    .slot_pending          (slot_pending),
    .matcher_busy          (matcher_busy),
    .event_count           (ev_count),
    .body_start            (body_start),
    .slow_valid            (slow_valid),
    .slow_reason           (slow_reason),
    .end_valid             (end_valid),
    .bytes_count           (bytes_count),
    .scanned_count         (scanned_count),
    .skipped_count         (skipped_count),
    .copy_active           (copy_active)
  );

  gusto_recent_buffer u_recent_buffer (
    .clk           (clk),
    .produce_valid (produce_valid),
    .produce_slot  (produce_slot),
    .produce_lanes (produce_lanes),
    .produce_data  (produce_data),
    .depth_valid   (result_valid),
    .depth_slot    (result_slot),
    .depth_lane    (result_lane),
    .depth_value   (result_depth),
    .depth_flag    (result_flag),
    .slot_data     (slot_data)
  );

  gusto_history u_history (
    .clk           (clk),
    .read_enable   (history_read),
    .write_request (history_write_request),
    .write_bank    (history_write_bank),
    .address       (history_address),
    .write_data    (history_write_data),
    .bank0_data    (history_bank0),
    .bank1_data    (history_bank1)
  );

  gusto_matcher u_matcher (
    .clk           (clk),
    .rst           (rst),
    .in_valid      (scan_valid),
    .in_kind       (scan_kind),
    .in_byte       (scan_byte),
    .in_position   (scan_position),
    .in_literal    (scan_literal),
    .in_limit      (scan_limit),
    .in_slot       (scan_slot),
    .in_tag        (scan_tag),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .cls_we        (cls_we),
    .cls_index     (cls_index),
    .cls_wdata     (cls_wdata),
    .cls_rdata     (cls_rdata),
    .out_valid     (result_valid),
    .out_depth     (result_depth),
    .out_flag      (result_flag),
    .out_id        (result_id),
    .out_position  (result_position),
    .out_slot      (result_slot),
    .out_lane      (result_lane),
    .out_match     (result_match),
    .out_head_done (result_head_done),
    .out_tag       (result_tag),
    .scan_pending  (scan_pending),
    .slot_pending  (slot_pending),
    .busy          (matcher_busy)
  );

  gusto_event_build u_event_build (
    .clk            (clk),
    .rst            (rst),
    .body_start     (body_start),
    .match_valid    (result_match),
    .match_id       (result_id),
    .match_position (result_position),
    .slow_valid     (slow_valid),
    .slow_reason    (slow_reason),
    .end_valid      (end_valid),
    .byte_count     (bytes_count),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data)
  );

endmodule
