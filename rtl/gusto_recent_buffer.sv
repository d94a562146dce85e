// ============================================================================
// gusto_recent_buffer.sv
// Last 48 inflated bytes with depths and flags
// ============================================================================

module gusto_recent_buffer (
  input  logic               clk,
  input  logic               rst,
  input  logic               clear_all,
  input  logic               clear_valid,
  input  logic [1:0]         clear_slot,
  input  logic               produce_valid,
  input  logic [1:0]         produce_slot,
  input  logic [15:0]        produce_lanes,
  input  logic [239:0]       produce_data,
  input  logic               produce_known,
  input  logic               depth_valid,
  input  logic [1:0]         depth_slot,
  input  logic [3:0]         depth_lane,
  input  logic [5:0]         depth_value,
  input  logic               depth_flag,
  output logic [2:0][239:0]  slot_data,
  output logic [2:0][15:0]   slot_known
);

  // A lane is known when its depth is not in flight. Lanes of a fresh word
  // are marked known so that a skip step never waits on bytes not yet made.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 16; k++) begin
        if (rst || clear_all || (clear_valid && clear_slot == 2'(s))) begin
          slot_known[s][k] <= 1'b1;
        end else if (produce_valid && produce_slot == 2'(s) && produce_lanes[k]) begin
          slot_known[s][k] <= produce_known;
        end else if (depth_valid && depth_slot == 2'(s) && depth_lane == 4'(k)) begin
          slot_known[s][k] <= 1'b1;
        end
      end
    end
  end

  // lane contents
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      for (int k = 0; k < 16; k++) begin
        if (produce_valid && produce_slot == 2'(s) && produce_lanes[k]) begin
          slot_data[s][15*k +: 15] <= produce_data[15*k +: 15];
        end else if (depth_valid && depth_slot == 2'(s) && depth_lane == 4'(k)) begin
          slot_data[s][15*k + 8 +: 7] <= {depth_flag, depth_value};
        end
      end
    end
  end

endmodule
