// ============================================================================
// gusto_reg_crossing_fabric.sv
// Fabric half of the register handshake
// ============================================================================

module gusto_reg_crossing_fabric (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,

  // access from the AHB slave
  input  logic        start,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  output logic        done,
  output logic        error,
  output logic [31:0] rdata,

  // to the core half
  output logic        request,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic clear;
  logic acknowledge_sync;
  logic waiting;
  logic launch;

  assign clear = rst | core_in_reset;

  gusto_sync u_acknowledge_sync (
    .clk (clk),
    .rst (clear),
    .in  (acknowledge),
    .out (acknowledge_sync)
  );

  // A new request waits until the previous acknowledge has dropped.
  assign launch = waiting & !request & !acknowledge_sync;

  always_ff @(posedge clk) begin
    if (clear) begin
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start) begin
        waiting <= 1'b1;
      end else if (launch) begin
        waiting <= 1'b0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end
  end

  // The held access has no reset and loads only while request and
  // acknowledge are both low, so a reset never changes it under the core.
  always_ff @(posedge clk) begin
    if (launch) begin
      held_write   <= write;
      held_address <= address;
      held_wdata   <= wdata;
    end
  end

  assign done  = request & acknowledge_sync;
  assign error = core_error;
  assign rdata = core_rdata;

endmodule
