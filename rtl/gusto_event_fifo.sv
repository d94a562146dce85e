// ============================================================================
// gusto_event_fifo.sv
// Four-entry event queue of an engine
// ============================================================================

module gusto_event_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data
);

  logic [63:0] entry [4];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic        push;
  logic        pop;

  assign in_ready  = (count != 3'd4);
  assign out_valid = (count != 3'd0);
  assign out_data  = entry[read_index];

  assign push = in_valid & in_ready;
  assign pop  = out_valid & out_ready;

  // pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      count       <= 3'd0;
    end else begin
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= in_data;
    end
  end

endmodule
