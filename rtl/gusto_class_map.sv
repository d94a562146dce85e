// ============================================================================
// gusto_class_map.sv
// Byte class table in flops
// ============================================================================

module gusto_class_map (
  input  logic        clk,
  input  logic        cls_we,
  input  logic [5:0]  cls_index,
  input  logic [19:0] cls_wdata,
  output logic [19:0] cls_rdata,
  input  logic [7:0]  lookup_byte,
  output logic [4:0]  lookup_class
);

  logic [4:0] class_entry [256];

  // configuration write, four entries at a time
  always_ff @(posedge clk) begin
    if (cls_we) begin
      for (int j = 0; j < 4; j++) begin
        class_entry[{cls_index, 2'(j)}] <= cls_wdata[5*j +: 5];
      end
    end
  end

  // configuration read
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      cls_rdata[5*j +: 5] = class_entry[{cls_index, 2'(j)}];
    end
  end

  assign lookup_class = class_entry[lookup_byte];

endmodule
