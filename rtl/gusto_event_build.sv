// ============================================================================
// gusto_event_build.sv
// Event words of the scanned body
// ============================================================================

module gusto_event_build (
  input  logic         clk,
  input  logic         rst,
  input  logic         body_start,
  input  logic         match_valid,
  input  logic [15:0]  match_id,
  input  logic [25:0]  match_position,
  input  logic         slow_valid,
  input  logic [3:0]   slow_reason,
  input  logic         end_valid,
  input  logic [25:0]  byte_count,
  output logic         ev_valid,
  output logic [43:0]  ev_data
);

  import gusto_pkg::EV_MATCH;
  import gusto_pkg::EV_SLOW_PATH;
  import gusto_pkg::EV_BODY_END;

  logic [15:0] match_count;

  // The match flag comes late from the table row, so the saturated count
  // is formed ahead and kept, and the flag only loads it.
  (* keep *) logic [15:0] match_count_next;

  assign match_count_next = (match_count == 16'hFFFF) ? match_count : match_count + 16'd1;

  // matches of the body, saturating
  always_ff @(posedge clk) begin
    if (rst || body_start) begin
      match_count <= 16'd0;
    end else if (match_valid) begin
      match_count <= match_count_next;
    end
  end

  // The engine adds the flow and the upper type bits, so the word carries
  // only the low two bits of the event type. A slow path or a body end
  // waits for an empty matcher, so it never meets a match and the late
  // match flag need not steer the word.
  always_comb begin
    if (slow_valid) begin
      ev_data = {EV_SLOW_PATH[1:0], slow_reason, 12'd0, byte_count};
    end else if (end_valid) begin
      ev_data = {EV_BODY_END[1:0], match_count, byte_count};
    end else begin
      ev_data = {EV_MATCH[1:0], match_id, match_position};
    end
  end

  assign ev_valid = match_valid | slow_valid | end_valid;

endmodule
