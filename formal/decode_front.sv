// ============================================================================
// decode_front.sv
// Decoder and symbol resolve, wired as in gusto_inflate
// ============================================================================

module gusto_decode_front (
  input  logic        clk,
  input  logic        rst,

  // bit window
  input  logic        body_ready,
  input  logic [15:0] window,
  input  logic [14:0] code_bits,
  input  logic [6:0]  fill,
  input  logic        window_done,
  input  logic        window_aborted,
  output logic        code_step,
  output logic [15:1] code_select,
  output logic [16:0] shift_select,
  output logic        window_flush,
  output logic        window_restart,

  // code table SRAM
  output logic        sram_ce,
  output logic        sram_we,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,

  // command queue, whose fields are read only with push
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

  gusto_huffman_decoder u_huffman_decoder (
    .clk            (clk),
    .rst            (rst),
    .body_ready     (body_ready),
    .window         (window),
    .code_bits      (code_bits),
    .fill           (fill),
    .window_done    (window_done),
    .window_aborted (window_aborted),
    .code_step      (code_step),
    .code_select    (code_select),
    .shift_select   (shift_select),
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

  assign push_command = push ? {push_kind, push_byte, push_length, push_distance} : '0;

endmodule
