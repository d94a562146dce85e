// ============================================================================
// gusto_event_fifo.sv
// Eight-entry event queue of an engine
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
  logic        pop;

  // The scan issues a byte only while a place is left for every event it
  // may still produce, so a push never finds the queue full.
  assign out_valid = (count != 4'd0);
  assign out_data  = entry[read_index];
  assign pop       = out_valid & out_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 3'd0;
      read_index  <= 3'd0;
      count       <= 4'd0;
    end else begin
      if (in_valid) begin
        write_index <= write_index + 3'd1;
      end
      if (pop) begin
        read_index <= read_index + 3'd1;
      end
      count <= count + {3'b000, in_valid} - {3'b000, pop};
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= in_data;
    end
  end

endmodule
