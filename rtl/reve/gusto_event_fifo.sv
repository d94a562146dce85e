// ============================================================================
// gusto_event_fifo.sv
// Four-entry event queue of an engine, revision E
// ============================================================================

module gusto_event_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [43:0] in_data,
  output logic [2:0]  count,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [43:0] out_data
);

  logic [43:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [1:0]  following;
  logic        empty;
  logic [43:0] head;
  logic        pop;

  // The scan issues a byte only while a place is left for every event it
  // may still produce, so a push never finds the queue full.
  assign out_valid = !empty;
  assign out_data  = head;
  assign pop       = out_valid & out_ready;
  assign following = read_index + 2'd1;

  // ==========================================================================
  // Pointers and fill state
  // ==========================================================================

  // The scan's push arrives late, so both outcomes are formed first and the
  // push picks one. Empty mirrors a zero count and is stored inverted, so the
  // valid port leaves a flop.
  logic [2:0] count_pushed;
  logic [2:0] count_held;
  logic       empty_held;

  assign count_pushed = pop ? count : count + 3'd1;
  assign count_held   = pop ? count - 3'd1 : count;
  assign empty_held   = empty | ((count == 3'd1) & pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
      empty       <= 1'b1;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 2'd1;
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
  // is entry 0 under reset, and takes an entry written at the same edge.
  logic [1:0]  head_index;
  logic        head_written;
  logic [43:0] head_kept;

  assign head_index   = rst ? 2'd0 : (pop ? following : read_index);
  assign head_written = in_valid & (write_index == head_index);
  assign head_kept    = entry[head_index];

  always_ff @(posedge clk) begin
    head <= head_written ? in_data : head_kept;
  end

endmodule
