// ============================================================================
// gusto_class_map.sv
// Byte class table in flops
// ============================================================================

module gusto_class_map (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [19:0] write_data,
  input  logic [5:0]  read_index,
  output logic [19:0] read_data
);

  logic [19:0] class_group [64];

  // four classes to a group, written together
  always_ff @(posedge clk) begin
    if (write_enable) begin
      class_group[write_index] <= write_data;
    end
  end

  assign read_data = class_group[read_index];

endmodule
