// ============================================================================
// gusto_class_map.sv
// Byte class table in gated flops
// ============================================================================

module gusto_class_map (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [19:0] write_data,
  input  logic [5:0]  read_index,
  output logic [19:0] read_data
);

  logic        map_clk;
  logic [19:0] class_group [64];

  // The map is written only by register accesses, so its clock runs only
  // in a write cycle.
  gusto_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  // four classes to a group, written together
  always_ff @(posedge map_clk) begin
    if (write_enable) begin
      class_group[write_index] <= write_data;
    end
  end

  assign read_data = class_group[read_index];

endmodule
