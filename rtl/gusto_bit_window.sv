// ============================================================================
// gusto_bit_window.sv
// 64-bit DEFLATE bit window with chunk refill
// ============================================================================

module gusto_bit_window (
  input  logic        clk,
  input  logic        rst,
  input  logic        chunk_valid,
  input  logic [31:0] chunk_data,
  input  logic [2:0]  chunk_bytes,
  input  logic        chunk_last,
  input  logic        chunk_abort,
  output logic        chunk_take,
  input  logic        restart,
  input  logic        flush,
  input  logic        code_step,
  input  logic [15:1] code_select,
  input  logic [16:0] shift_select,
  output logic [63:0] window,
  output logic [6:0]  fill,
  output logic        done,
  output logic        aborted
);

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  // New bytes are placed above the valid bits before the shift, so the refill
  // shifter depends only on the registered fill and stays off the decode loop.
  logic [63:0] refill;
  logic [63:0] merged;
  logic [6:0]  total;

  assign chunk_take = chunk_valid && !done && (fill <= 7'd32) && !restart;
  assign refill     = chunk_take ? ({32'b0, chunk_data} << fill) : 64'b0;
  assign merged     = window | refill;
  assign total      = fill + (chunk_take ? {1'b0, chunk_bytes, 3'b0} : 7'd0);

  // --------------------------------------------------------------------------
  // One-hot shift
  // --------------------------------------------------------------------------

  // A decoded code shifts by its one-hot length, which arrives late. Every
  // other step has an early amount, and the code path is chosen by a final
  // two-input select so that it carries no gating.
  logic [63:0] code_shifted;
  logic [6:0]  code_remaining;
  logic [63:0] other_shifted;
  logic [6:0]  other_remaining;

  always_comb begin
    code_shifted   = '0;
    code_remaining = '0;
    for (int amount = 1; amount <= 15; amount++) begin
      if (code_select[amount]) begin
        code_shifted   = code_shifted | (merged >> amount);
        code_remaining = code_remaining | ((total >= 7'(amount)) ? total - 7'(amount) : 7'd0);
      end
    end
  end

  always_comb begin
    other_shifted   = '0;
    other_remaining = '0;
    for (int amount = 0; amount <= 16; amount++) begin
      if (shift_select[amount]) begin
        other_shifted   = other_shifted | (merged >> amount);
        other_remaining = other_remaining | ((total >= 7'(amount)) ? total - 7'(amount) : 7'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart || flush) begin
      window <= '0;
      fill   <= '0;
    end else begin
      window <= code_step ? code_shifted : other_shifted;
      fill   <= code_step ? code_remaining : other_remaining;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || restart) begin
      done    <= 1'b0;
      aborted <= 1'b0;
    end else if (chunk_take && chunk_last) begin
      done    <= 1'b1;
      aborted <= chunk_abort;
    end
  end

endmodule
