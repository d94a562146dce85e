// ============================================================================
// gusto_input_buffer.sv
// Four-beat input buffer, revision E
// ============================================================================

module gusto_input_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  input  logic         in_end,
  input  logic         in_abort,
  output logic         chunk_valid,
  output logic [31:0]  chunk_data,
  output logic [2:0]   chunk_bytes,
  output logic         chunk_last,
  output logic         chunk_abort,
  input  logic         chunk_take
);

  // --------------------------------------------------------------------------
  // Beat slots
  // --------------------------------------------------------------------------

  logic [127:0] slot_data  [4];
  logic [4:0]   slot_count [4];
  logic         slot_end   [4];
  logic         slot_abort [4];

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [2:0] used;
  logic [3:0] offset;

  logic push;
  logic pop;

  assign in_ready = (used != 3'd4);
  assign push     = in_valid && in_ready;

  // The slot under the write pointer is free whenever in_ready is high, so
  // it takes the input data in every such cycle and in_valid stays off the
  // data flops. The data of a free slot reaches only chunk_data of a chunk
  // that is not valid.
  always_ff @(posedge clk) begin
    if (in_ready) begin
      slot_data[write_pointer] <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      slot_count[write_pointer] <= in_count;
      slot_end[write_pointer]   <= in_end;
      slot_abort[write_pointer] <= in_abort;
    end
  end

  // --------------------------------------------------------------------------
  // Next chunk from the head beat
  // --------------------------------------------------------------------------

  // The offset only moves in steps of four bytes, so a chunk is one of the
  // four 32-bit words of the head beat.
  logic [127:0] head_data;
  logic [4:0]   head_count;
  logic         head_end;
  logic         head_abort;
  logic [4:0]   remaining;
  logic [2:0]   next_bytes;
  logic [31:0]  next_word;
  logic [31:0]  next_mask;
  logic         head_present;
  logic         head_finished;
  logic         head_empty_skip;
  logic         load;

  assign head_data    = slot_data[read_pointer];
  assign head_count   = slot_count[read_pointer];
  assign head_end     = slot_end[read_pointer];
  assign head_abort   = slot_abort[read_pointer];
  assign head_present = (used != 3'd0);
  assign remaining    = head_count - {1'b0, offset};
  assign next_bytes   = (remaining > 5'd4) ? 3'd4 : remaining[2:0];
  assign next_word    = head_data[32*offset[3:2] +: 32];

  always_comb begin
    next_mask = '0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane < int'(next_bytes)) begin
        next_mask[8*lane +: 8] = 8'hff;
      end
    end
  end

  assign head_finished   = (remaining <= 5'd4);
  assign head_empty_skip = (remaining == 5'd0) && !head_end;
  assign load            = !chunk_valid || chunk_take;
  assign pop             = load && head_present && head_finished;

  // --------------------------------------------------------------------------
  // Chunk register and pointers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_valid <= 1'b0;
      chunk_last  <= 1'b0;
      chunk_abort <= 1'b0;
      chunk_bytes <= '0;
    end else if (load) begin
      chunk_valid <= head_present && !head_empty_skip;
      chunk_last  <= head_end && head_finished;
      chunk_abort <= head_abort;
      chunk_bytes <= next_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      chunk_data <= next_word & next_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      used          <= '0;
      offset        <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
        offset       <= '0;
      end else if (load && head_present) begin
        offset <= offset + 4'd4;
      end
      used <= used + {2'b0, push} - {2'b0, pop};
    end
  end

endmodule
