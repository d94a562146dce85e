// ============================================================================
// gusto_recent_buffer.sv
// Last 48 inflated bytes with depths and flags
// ============================================================================

module gusto_recent_buffer (
  input  logic               clk,
  input  logic               produce_valid,
  input  logic [1:0]         produce_slot,
  input  logic [15:0]        produce_lanes,
  input  logic [239:0]       produce_data,
  input  logic               depth_valid,
  input  logic [1:0]         depth_slot,
  input  logic [3:0]         depth_lane,
  input  logic [5:0]         depth_value,
  input  logic               depth_flag,
  output logic [719:0]       slot_data
);

  for (genvar s = 0; s < 3; s++) begin : g_slot
    for (genvar k = 0; k < 16; k++) begin : g_lane
      logic produce_here;
      logic depth_here;

      assign produce_here = produce_valid && produce_slot == 2'(s) && produce_lanes[k];
      assign depth_here   = depth_valid && depth_slot == 2'(s) && depth_lane == 4'(k);

      // lane contents
      always_ff @(posedge clk) begin
        if (produce_here) begin
          slot_data[240*s + 15*k +: 15] <= produce_data[15*k +: 15];
        end else if (depth_here) begin
          slot_data[240*s + 15*k + 8 +: 7] <= {depth_flag, depth_value};
        end
      end
    end
  end

endmodule
