// ============================================================================
// gusto_ingress_buffer.sv
// Two-beat skid buffer at the stream port, revision E
// ============================================================================

module gusto_ingress_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,

  // port
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic [17:0]  s_axis_tuser,

  // head beat
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_count,
  output logic [15:0]  out_flow,
  output logic         out_start,
  output logic         out_end
);

  logic [127:0] data [2];
  logic [15:0]  keep [2];
  logic [17:0]  user [2];
  logic         write_index;
  logic         read_index;
  logic [1:0]   count;
  logic         push;
  logic         pop;
  logic         full_next;
  logic         running;

  assign push = s_axis_tvalid & s_axis_tready;
  assign pop  = out_valid & out_ready;

  // The pop follows engine busy and comes last, so both counts are formed
  // ahead of it. They carry keep to hold that order through synthesis.
  (* keep *)
  logic [1:0]   count_kept;
  (* keep *)
  logic [1:0]   count_popped;

  assign count_kept   = count + {1'b0, push};
  assign count_popped = push ? count : count - 2'd1;

  // Ready implies a free slot, so a full queue takes no push and an empty
  // one has nothing to pop.
  assign full_next = !pop & ((count == 2'd2) | ((count == 2'd1) & push));

  // Ready leaves a flop. It rises one edge after the synchronous reset ends
  // so that the first beat is taken at core edge 5.
  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      s_axis_tready <= 1'b0;
      write_index   <= 1'b0;
      read_index    <= 1'b0;
      count         <= 2'd0;
    end else begin
      running       <= 1'b1;
      s_axis_tready <= running & !hold & !full_next;
      write_index   <= write_index ^ push;
      read_index    <= read_index ^ pop;
      count         <= pop ? count_popped : count_kept;
    end
  end

  // The slot at the write index is free whenever ready is high, so it takes
  // the port data in every such cycle, offered or not. This keeps tvalid off
  // the enables of the data flops. The pointer and count still move on push.
  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      data[write_index] <= s_axis_tdata;
      keep[write_index] <= s_axis_tkeep;
      user[write_index] <= s_axis_tuser;
    end
  end

  // head beat
  logic [15:0] head_keep;
  logic [17:0] head_user;

  assign out_valid = (count != 2'd0);
  assign out_data  = data[read_index];
  assign head_keep = keep[read_index];
  assign head_user = user[read_index];
  assign out_flow  = head_user[15:0];
  assign out_start = head_user[16];
  assign out_end   = head_user[17];

  // The keep mask is contiguous from byte 0, so its bit count is the length.
  always_comb begin
    out_count = 5'd0;
    for (int i = 0; i < 16; i++) begin
      out_count = out_count + {4'd0, head_keep[i]};
    end
  end

endmodule
