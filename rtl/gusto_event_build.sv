// ============================================================================
// gusto_event_build.sv
// Event formatting and four-entry event queue
// ============================================================================

module gusto_event_build (
  input  logic         clk,
  input  logic         rst,
  input  logic [15:0]  flow,
  input  logic         body_start,
  input  logic         match_valid,
  input  logic [15:0]  match_id,
  input  logic [25:0]  match_position,
  input  logic         slow_valid,
  input  logic [3:0]   slow_reason,
  input  logic         end_valid,
  input  logic [25:0]  byte_count,
  output logic [2:0]   event_count,
  output logic         ev_valid,
  input  logic         ev_ready,
  output logic [63:0]  ev_data
);

  import gusto_pkg::EV_MATCH;
  import gusto_pkg::EV_SLOW_PATH;
  import gusto_pkg::EV_BODY_END;

  logic [15:0] match_count;
  logic [43:0] new_event;
  logic        push;
  logic        pop;
  logic [43:0] queue_entry [4];
  logic [43:0] head_event;
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;

  // matches of the body, saturating
  always_ff @(posedge clk) begin
    if (rst || body_start) begin
      match_count <= 16'd0;
    end else if (match_valid && match_count != 16'hFFFF) begin
      match_count <= match_count + 16'd1;
    end
  end

  // event word
  always_comb begin
    if (match_valid) begin
      new_event = {EV_MATCH[1:0], match_id, match_position};
    end else if (slow_valid) begin
      new_event = {EV_SLOW_PATH[1:0], slow_reason, 12'd0, byte_count};
    end else begin
      new_event = {EV_BODY_END[1:0], match_count, byte_count};
    end
  end

  assign push = match_valid | slow_valid | end_valid;
  assign pop  = ev_valid & ev_ready;

  // queue
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      event_count   <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      event_count <= event_count + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[write_pointer] <= new_event;
    end
  end

  assign ev_valid = (event_count != 3'd0);
  // The flow is held for the whole body and every queued event belongs to
  // it, so the queue keeps only the low two bits of the event type.
  assign head_event = queue_entry[read_pointer];
  assign ev_data    = {2'b00, head_event[43:42], 2'b00, flow, head_event[41:0]};

endmodule
