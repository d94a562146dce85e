// ============================================================================
// decode_front_reve.sv
// Revision E decoder and symbol resolve, kept commands
// ============================================================================

module gusto_decode_front_reve (
  input  logic        clk,
  input  logic        rst,

  // bit window
  input  logic        body_ready,
  input  logic [15:0] window,
  input  logic [14:0] code_bits,
  input  logic [14:0] class_bits,
  input  logic [14:0] dist_bits,
  input  logic [14:0] index_bits,
  input  logic [6:0]  fill,
  input  logic        window_done,
  input  logic        window_aborted,
  output logic        code_step,
  output logic [15:1] code_select,
  output logic [16:0] shift_select,
  output logic [84:0] table_select,
  output logic        window_flush,
  output logic        window_restart,

  // code table SRAM
  output logic        sram_ce,
  output logic        sram_we,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,

  // commands as the copy unit keeps them
  input  logic        room,
  output logic        push,
  output logic [33:0] push_command,
  output logic        decoding
);

  logic [4:0]  symbol;
  logic        token_valid;
  logic [2:0]  token_kind;
  logic [8:0]  token_index;
  logic [1:0]  token_source;
  logic        token_flag;
  logic [12:0] token_extra;
  logic [3:0]  token_reason;
  logic        kill;
  logic        end_done;
  logic [1:0]  push_kind;
  logic [7:0]  push_byte;
  logic [8:0]  push_length;
  logic [13:0] push_distance;

  import gusto_pkg::*;

  gusto_huffman_decoder u_huffman_decoder (
    .clk            (clk),
    .rst            (rst),
    .body_ready     (body_ready),
    .window         (window),
    .code_bits      (code_bits),
    .class_bits     (class_bits),
    .dist_bits      (dist_bits),
    .index_bits     (index_bits),
    .fill           (fill),
    .window_done    (window_done),
    .window_aborted (window_aborted),
    .code_step      (code_step),
    .code_select    (code_select),
    .shift_select   (shift_select),
    .table_select   (table_select),
    .window_flush   (window_flush),
    .window_restart (window_restart),
    .sram_ce        (sram_ce),
    .sram_we        (sram_we),
    .sram_addr      (sram_addr),
    .sram_wdata     (sram_wdata),
    .sram_rdata     (sram_rdata),
    .symbol         (symbol),
    .token_valid    (token_valid),
    .token_kind     (token_kind),
    .token_index    (token_index),
    .token_source   (token_source),
    .token_flag     (token_flag),
    .token_extra    (token_extra),
    .token_reason   (token_reason),
    .room           (room),
    .kill           (kill),
    .end_done       (end_done),
    .decoding       (decoding)
  );

  gusto_symbol_resolve u_symbol_resolve (
    .clk           (clk),
    .rst           (rst),
    .token_valid   (token_valid),
    .token_kind    (token_kind),
    .token_index   (token_index),
    .token_source  (token_source),
    .token_flag    (token_flag),
    .token_extra   (token_extra),
    .token_reason  (token_reason),
    .sram_rdata    (sram_rdata),
    .symbol_code   (symbol),
    .push          (push),
    .push_kind     (push_kind),
    .push_byte     (push_byte),
    .push_length   (push_length),
    .push_distance (push_distance),
    .kill          (kill),
    .end_done      (end_done)
  );

  // The command queue passes every field unchanged, and the copy unit keeps
  // only those of the kind (cmd_entry). It also keeps the reason of an END,
  // but reads a reason only as slow_reason in PHASE_SLOW, which a SLOW
  // command alone sets, so no field of an END is compared.
  always_comb begin
    push_command = '0;
    if (push) begin
      case (push_kind)
        CMD_LITERAL: push_command = {push_kind, push_byte, 9'd0, 14'd0};
        CMD_COPY:    push_command = {push_kind, 8'd0, push_length, push_distance};
        CMD_SLOW:    push_command = {push_kind, push_byte, 9'd0, 14'd0};
        default:     push_command = {push_kind, 8'd0, 9'd0, 14'd0};
      endcase
    end
  end

endmodule
