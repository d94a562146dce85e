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
  output logic [15:0] window,
  output logic [14:0] code_bits,
  output logic [6:0]  fill,
  output logic        done,
  output logic        aborted
);

  // --------------------------------------------------------------------------
  // Refill
  // --------------------------------------------------------------------------

  // New bytes are placed above the valid bits before the shift, so the refill
  // shifter depends only on the registered fill and stays off the decode loop.
  logic [63:0] window_bits;
  logic [63:0] refill;
  logic [63:0] merged;
  logic [6:0]  total;

  assign chunk_take = chunk_valid && !done && (fill <= 7'd32) && !restart;
  assign refill     = chunk_take ? ({32'b0, chunk_data} << fill) : 64'b0;
  assign merged     = window_bits | refill;
  assign total      = fill + (chunk_take ? {1'b0, chunk_bytes, 3'b0} : 7'd0);

  // --------------------------------------------------------------------------
  // One-hot shift
  // --------------------------------------------------------------------------

  // A decoded code shifts by its one-hot length, which arrives late. Every
  // other step has an early amount. The two one-hot amounts are merged ahead
  // of a single shifter, which costs the code path no more than a final
  // select would.
  logic [16:0] amount_select;
  logic [63:0] shifted;
  logic [6:0]  remaining;

  // A clear selects no amount, which empties the window without a gate after
  // the shifter.
  logic clear;
  logic take_code;
  logic take_other;

  assign clear         = rst || restart || flush;
  assign take_code     = code_step && !clear;
  assign take_other    = !code_step && !clear;
  assign amount_select = ({17{take_code}} & {1'b0, code_select, 1'b0}) | ({17{take_other}} & shift_select);

  always_comb begin
    shifted   = '0;
    remaining = '0;
    for (int amount = 0; amount <= 16; amount++) begin
      if (amount_select[amount]) begin
        shifted   = shifted | (merged >> amount);
        remaining = remaining | ((total >= 7'(amount)) ? total - 7'(amount) : 7'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill <= remaining;
  end

  // The code bits feed about ninety loads each, so the comparators and the
  // index adders get a copy of their own and the shifter keeps the window.
  // The copy is stored inverted, so synthesis does not merge it back into
  // the window flops.
  logic [14:0] code_copy_n;

  always_ff @(posedge clk) begin
    window_bits <= shifted;
    code_copy_n <= ~shifted[14:0];
  end

  assign window    = window_bits[15:0];
  assign code_bits = ~code_copy_n;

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
