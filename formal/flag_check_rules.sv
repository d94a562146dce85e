// ============================================================================
// flag_check_rules.sv
// Source flag check state of the copy unit
// ============================================================================

module gusto_flag_check_rules (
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

  localparam logic [1:0] STATUS_NEED    = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;

  // first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The flag check keeps its own copies of the window state. Each copy
  // must match its original, and a check must never read a word that is
  // still waiting for its read back.
  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (u_copy_unit.low_waiting   == (u_copy_unit.low_status  == STATUS_NEED));
      assert (u_copy_unit.high_waiting  == (u_copy_unit.high_status == STATUS_NEED));
      assert (u_copy_unit.low_arriving  == (u_copy_unit.low_status  == STATUS_PENDING));
      assert (u_copy_unit.high_arriving == (u_copy_unit.high_status == STATUS_PENDING));
      assert (!u_copy_unit.window_valid || (u_copy_unit.low_even == !u_copy_unit.low_word[0]));
      assert (!u_copy_unit.check_valid || (u_copy_unit.low_status != STATUS_NEED));
      assert (!u_copy_unit.check_valid || u_copy_unit.window_aligned
              || (u_copy_unit.high_status != STATUS_NEED));
    end
  end

endmodule
