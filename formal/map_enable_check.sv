// ============================================================================
// map_enable_check.sv
// Class map gate against the map's writes
// ============================================================================

module gusto_map_enable_check (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_index,
  input  logic [19:0] write_data,
  input  logic [5:0]  read_index
);

  gusto_class_map u_class_map (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_data   (write_data),
    .read_index   (read_index),
    .read_data    ()
  );

  always_comb begin
    assert (!u_class_map.write_enable || u_class_map.u_map_gate.enable);
  end

endmodule
