// ============================================================================
// restart_rules.sv
// Restart rescans of the copy unit
// ============================================================================

module gusto_restart_rules (
  input  logic         clk,
  input  logic         rst,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [7:0]   cmd_byte,
  input  logic [8:0]   cmd_length,
  input  logic [13:0]  cmd_distance,
  input  logic [3:0]   cmd_reason,
  input  logic [719:0] slot_data,
  input  logic [239:0] history_bank0,
  input  logic [239:0] history_bank1,
  input  logic         head_done,
  input  logic [1:0]   head_done_tag,
  input  logic [1:0]   scan_pending,
  input  logic [2:0]   slot_pending,
  input  logic         matcher_busy,
  input  logic [3:0]   event_count
);

  gusto_copy_unit u_copy_unit (
    .clk                   (clk),
    .rst                   (rst),
    .cmd_valid             (cmd_valid),
    .cmd_ready             (),
    .cmd_kind              (cmd_kind),
    .cmd_byte              (cmd_byte),
    .cmd_length            (cmd_length),
    .cmd_distance          (cmd_distance),
    .cmd_reason            (cmd_reason),
    .slot_data             (slot_data),
    .produce_valid         (),
    .produce_slot          (),
    .produce_lanes         (),
    .produce_data          (),
    .history_read          (),
    .history_write_request (),
    .history_write_bank    (),
    .history_address       (),
    .history_write_data    (),
    .history_clock_enable  (),
    .history_bank0         (history_bank0),
    .history_bank1         (history_bank1),
    .scan_valid            (),
    .scan_kind             (),
    .scan_byte             (),
    .scan_position         (),
    .scan_literal          (),
    .scan_limit            (),
    .scan_slot             (),
    .scan_tag              (),
    .head_done             (head_done),
    .head_done_tag         (head_done_tag),
    .scan_pending          (scan_pending),
    .slot_pending          (slot_pending),
    .matcher_busy          (matcher_busy),
    .event_count           (event_count),
    .body_start            (),
    .slow_valid            (),
    .slow_reason           (),
    .end_valid             (),
    .bytes_count           (),
    .scanned_count         (),
    .skipped_count         (),
    .copy_active           ()
  );

  localparam logic [2:0] PHASE_TAIL_START = 3'd4;
  localparam logic [2:0] PHASE_TAIL       = 3'd5;

  logic restart_start;
  logic restart_tail;

  assign restart_start = u_copy_unit.current_valid & u_copy_unit.restarting
                       & (u_copy_unit.phase == PHASE_TAIL_START);
  assign restart_tail  = u_copy_unit.current_valid & u_copy_unit.restarting
                       & (u_copy_unit.phase == PHASE_TAIL);

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // bytes sent by the running restart
  logic       in_restart = 1'b0;
  logic [5:0] tail_expected;
  logic [6:0] tail_sent;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_restart <= 1'b0;
    end else if (restart_start) begin
      in_restart    <= !u_copy_unit.restart_done;
      tail_expected <= u_copy_unit.tail_length;
      tail_sent     <= 7'd0;
    end else if (in_restart) begin
      tail_sent <= tail_sent + 7'(u_copy_unit.do_rescan);
      if (u_copy_unit.restart_done) begin
        in_restart <= 1'b0;
      end
    end
  end

  // A restart ends at its start only with an empty tail, and otherwise
  // with the rescan of its tail's last byte.
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (!(restart_start && u_copy_unit.restart_done) || u_copy_unit.tail_empty);
      assert (!(in_restart && u_copy_unit.restart_done)
              || (u_copy_unit.do_rescan && (tail_sent + 7'd1 == 7'(tail_expected))));
      assert (!restart_tail || in_restart);
      assert (!in_restart || (restart_tail && (u_copy_unit.tail_left != 6'd0)
                              && (7'(u_copy_unit.tail_left) + tail_sent == 7'(tail_expected))));
    end
  end

endmodule
