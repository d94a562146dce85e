// ============================================================================
// gusto_bit_window.sv
// 64-bit DEFLATE bit window, revision E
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
  input  logic [84:0] table_select,
  output logic [15:0] window,
  output logic [14:0] code_bits,
  output logic [14:0] class_bits,
  output logic [14:0] dist_bits,
  output logic [14:0] index_bits,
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
  // other step has an early amount, except an extra count from the SRAM,
  // which the decoder gates itself and which joins last. The one-hot amounts
  // are merged ahead of a single shifter, which costs the code path no more
  // than a final select would.
  logic [16:0] amount_select;
  logic [16:0] group_select [4];
  logic [16:0] fill_select;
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

  // Each 16-bit group of the window and the fill have their own copy of the
  // SRAM select.
  always_comb begin
    shifted     = '0;
    remaining   = '0;
    fill_select = amount_select | table_select[68 +: 17];
    for (int group = 0; group < 4; group++) begin
      group_select[group] = amount_select | table_select[17*group +: 17];
    end
    for (int amount = 0; amount <= 16; amount++) begin
      for (int group = 0; group < 4; group++) begin
        if (group_select[group][amount]) begin
          shifted[16*group +: 16] = shifted[16*group +: 16] | 16'(merged >> (16*group + amount));
        end
      end
      if (fill_select[amount]) begin
        remaining = remaining | ((total >= 7'(amount)) ? total - 7'(amount) : 7'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    fill <= remaining;
  end

  // The code bits feed about ninety loads each, so the literal limits, the
  // literal class limits, the distance comparators and the index adders get
  // a copy each and the shifter keeps the window. The copies are stored
  // inverted and in kept blocks, so synthesis merges them neither into the
  // window flops nor into each other.
  logic [14:0] code_copy_n;
  logic [14:0] class_copy_n;
  logic [14:0] dist_copy_n;
  logic [14:0] index_copy_n;

  always_ff @(posedge clk) begin
    window_bits <= shifted;
  end

  (* keep *) always_ff @(posedge clk) begin
    code_copy_n <= ~shifted[14:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    class_copy_n <= ~shifted[14:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    dist_copy_n <= ~shifted[14:0];
  end

  (* keep *) always_ff @(posedge clk) begin
    index_copy_n <= ~shifted[14:0];
  end

  assign window     = window_bits[15:0];
  assign code_bits  = ~code_copy_n;
  assign class_bits = ~class_copy_n;
  assign dist_bits  = ~dist_copy_n;
  assign index_bits = ~index_copy_n;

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
