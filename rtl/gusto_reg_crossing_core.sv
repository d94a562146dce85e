// ============================================================================
// gusto_reg_crossing_core.sv
// Core half of the register handshake
// ============================================================================

module gusto_reg_crossing_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        fabric_in_reset,

  // from the fabric half
  input  logic        request,
  output logic        acknowledge,
  output logic        held_error,
  output logic [31:0] held_rdata,

  // to the core registers
  output logic        start,
  input  logic        done,
  input  logic        error,
  input  logic [31:0] rdata
);

  logic clear;
  logic request_sync;
  logic running;
  logic owned;

  assign clear = rst | fabric_in_reset;

  gusto_sync u_request_sync (
    .clk (clk),
    .rst (clear),
    .in  (request),
    .out (request_sync)
  );

  assign start = request_sync & !acknowledge & !running;

  // An access keeps running through a fabric reset. Its result is dropped
  // when the request it belongs to has gone.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (done) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      owned       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      owned       <= request_sync & (owned | start);
      acknowledge <= request_sync & (acknowledge | (done & owned));
    end
  end

  always_ff @(posedge clk) begin
    if (done & owned) begin
      held_error <= error;
      held_rdata <= rdata;
    end
  end

endmodule
