// ============================================================================
// gusto_class_map.sv
// Byte class table in gated flops, revision E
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

  // The read is a decoded and-or over the groups rather than a mux tree on
  // the index bits, so that no index bit drives a whole tree level. The
  // index is predecoded in two halves of three bits.
  logic [7:0]  read_upper;
  logic [7:0]  read_lower;
  logic [63:0] read_line;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      read_upper[k] = (read_index[5:3] == 3'(k));
      read_lower[k] = (read_index[2:0] == 3'(k));
    end
    for (int k = 0; k < 64; k++) begin
      read_line[k] = read_upper[k / 8] & read_lower[k % 8];
    end
  end

  always_comb begin
    read_data = 20'd0;
    for (int k = 0; k < 64; k++) begin
      read_data = read_data | (class_group[k] & {20{read_line[k]}});
    end
  end

endmodule
