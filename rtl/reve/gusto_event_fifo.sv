// ============================================================================
// gusto_event_fifo.sv
// Eight-entry event queue of an engine, revision E
// ============================================================================

module gusto_event_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [43:0] in_data,
  output logic [3:0]  count,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [43:0] out_data
);

  logic [43:0] entry [8];
  logic [2:0]  write_index;
  logic [2:0]  read_index;
  logic [2:0]  following;
  logic        empty;
  logic [43:0] head;
  logic        pop;

  // The scan issues a byte only while a place is left for every event it
  // may still produce, so a push never finds the queue full.
  assign out_valid = !empty;
  assign out_data  = head;
  assign pop       = out_valid & out_ready;
  assign following = read_index + 3'd1;

  // ==========================================================================
  // Pointers and fill state
  // ==========================================================================

  // The scan's push arrives late, so both outcomes are formed first and the
  // push picks one. Empty mirrors a zero count and is stored inverted, so the
  // valid port leaves a flop.
  logic [3:0] count_pushed;
  logic [3:0] count_held;
  logic       empty_held;

  assign count_pushed = pop ? count : count + 4'd1;
  assign count_held   = pop ? count - 4'd1 : count;
  assign empty_held   = empty | ((count == 4'd1) & pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      count       <= 4'd0;
      empty       <= 1'b1;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= following;
      end
      count <= in_valid ? count_pushed : count_held;
      empty <= !in_valid & empty_held;
    end
  end

  // ==========================================================================
  // Storage and head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= in_data;
    end
  end

  // The head register holds the entry at the read index, so ev_data leaves
  // flops. It loads on every edge from the read index after that edge, which
  // is entry 0 under reset, and takes an entry written at the same edge. The
  // entries at both candidate indices are read from registers, so the late
  // pop only picks one of them ahead of the push's select.
  logic [2:0]  stay_index;
  logic        pop_taken;
  logic        stay_hit;
  logic        following_hit;
  logic        head_written;
  logic [43:0] head_kept;

  assign stay_index    = rst ? 3'd0 : read_index;
  assign pop_taken     = pop & !rst;
  assign stay_hit      = (write_index == stay_index);
  assign following_hit = (write_index == following);
  assign head_written  = in_valid & (pop_taken ? following_hit : stay_hit);
  assign head_kept     = pop_taken ? entry[following] : entry[stay_index];

  always_ff @(posedge clk) begin
    head <= head_written ? in_data : head_kept;
  end

endmodule
