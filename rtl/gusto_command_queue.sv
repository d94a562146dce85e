// ============================================================================
// gusto_command_queue.sv
// Eight-entry command queue with registered outputs
// ============================================================================

module gusto_command_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [1:0]  push_kind,
  input  logic [7:0]  push_byte,
  input  logic [8:0]  push_length,
  input  logic [13:0] push_distance,
  output logic        room,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_byte,
  output logic [8:0]  cmd_length,
  output logic [13:0] cmd_distance,
  output logic [3:0]  cmd_reason
);

  import gusto_pkg::*;

  // The output register is the eighth entry. Room is granted while at most
  // four entries are used, because up to four commands are already on their
  // way from the decoder when it sees the flag.
  localparam int STORE_DEPTH = 7;
  localparam int ROOM_LIMIT  = 4;

  // A literal byte or a slow-path reason travels in the low bits of the
  // distance field, which only a copy uses.
  typedef struct packed {
    logic [1:0]  kind;
    logic [8:0]  length;
    logic [13:0] distance;
  } entry_t;

  entry_t     store [STORE_DEPTH];
  entry_t     incoming;
  entry_t     head;
  logic [2:0] store_head;
  logic [2:0] store_tail;
  logic [2:0] store_used;
  logic [3:0] used_next;
  logic       pop;
  logic       load_output;
  logic       from_store;
  logic       to_store;

  assign incoming    = {push_kind, push_length,
                         (push_kind == CMD_COPY) ? push_distance : {6'b0, push_byte}};
  assign pop         = cmd_valid && cmd_ready;
  assign load_output = !cmd_valid || pop;
  assign from_store  = load_output && (store_used != 3'd0);
  assign to_store    = push && !(load_output && (store_used == 3'd0));
  assign used_next   = {3'b0, cmd_valid} + {1'b0, store_used} + {3'b0, push} - {3'b0, pop};

  function automatic logic [2:0] advance(input logic [2:0] pointer);
    return (pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (to_store) begin
      store[store_tail] <= incoming;
    end
    if (load_output) begin
      head <= from_store ? store[store_head] : incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid  <= 1'b0;
      store_head <= '0;
      store_tail <= '0;
      store_used <= '0;
      room       <= 1'b1;
    end else begin
      if (load_output) begin
        cmd_valid <= from_store || push;
      end
      if (from_store) begin
        store_head <= advance(store_head);
      end
      if (to_store) begin
        store_tail <= advance(store_tail);
      end
      store_used <= store_used + {2'b0, to_store} - {2'b0, from_store};
      room       <= (used_next <= 4'(ROOM_LIMIT));
    end
  end

  assign cmd_kind     = head.kind;
  assign cmd_byte     = head.distance[7:0];
  assign cmd_length   = head.length;
  assign cmd_distance = head.distance;
  assign cmd_reason   = head.distance[3:0];

endmodule
