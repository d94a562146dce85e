// ============================================================================
// gusto_inflate.sv
// Engine front: DEFLATE decode to commands, revision E
// ============================================================================

module gusto_inflate (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_count,
  // Bodies are delimited by their end beats, so the start flag is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         in_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_end,
  input  logic         in_abort,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [1:0]   cmd_kind,
  output logic [7:0]   cmd_byte,
  output logic [8:0]   cmd_length,
  output logic [13:0]  cmd_distance,
  output logic [3:0]   cmd_reason,
  output logic         decoding
);

  // --------------------------------------------------------------------------
  // Input buffer and bit window
  // --------------------------------------------------------------------------

  logic        chunk_valid;
  logic [31:0] chunk_data;
  logic [2:0]  chunk_bytes;
  logic        chunk_last;
  logic        chunk_abort;
  logic        chunk_take;

  logic        window_restart;
  logic        window_flush;
  logic        code_step;
  logic [15:1] code_select;
  logic [16:0] shift_select;
  logic [84:0] table_select;
  logic [15:0] window;
  logic [14:0] code_bits;
  logic [14:0] class_bits;
  logic [14:0] dist_bits;
  logic [14:0] index_bits;
  logic [6:0]  fill;
  logic        window_done;
  logic        window_aborted;

  gusto_input_buffer u_input_buffer (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_count    (in_count),
    .in_end      (in_end),
    .in_abort    (in_abort),
    .chunk_valid (chunk_valid),
    .chunk_data  (chunk_data),
    .chunk_bytes (chunk_bytes),
    .chunk_last  (chunk_last),
    .chunk_abort (chunk_abort),
    .chunk_take  (chunk_take)
  );

  gusto_bit_window u_bit_window (
    .clk          (clk),
    .rst          (rst),
    .chunk_valid  (chunk_valid),
    .chunk_data   (chunk_data),
    .chunk_bytes  (chunk_bytes),
    .chunk_last   (chunk_last),
    .chunk_abort  (chunk_abort),
    .chunk_take   (chunk_take),
    .restart      (window_restart),
    .flush        (window_flush),
    .code_step    (code_step),
    .code_select  (code_select),
    .shift_select (shift_select),
    .table_select (table_select),
    .window       (window),
    .code_bits    (code_bits),
    .class_bits   (class_bits),
    .dist_bits    (dist_bits),
    .index_bits   (index_bits),
    .fill         (fill),
    .done         (window_done),
    .aborted      (window_aborted)
  );

  // --------------------------------------------------------------------------
  // Decoder and code table SRAM
  // --------------------------------------------------------------------------

  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;

  logic [4:0]  symbol;
  logic        token_valid;
  logic [2:0]  token_kind;
  logic [8:0]  token_index;
  logic [1:0]  token_source;
  logic        token_flag;
  logic [12:0] token_extra;
  logic [3:0]  token_reason;
  logic        room;
  logic        kill;
  logic        end_done;

  gusto_huffman_decoder u_huffman_decoder (
    .clk            (clk),
    .rst            (rst),
    .body_ready     (chunk_valid || (fill != 7'd0) || window_done),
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

  gusto_sram_128x64 u_code_table (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Symbol resolve and command queue
  // --------------------------------------------------------------------------

  logic        push;
  logic [1:0]  push_kind;
  logic [7:0]  push_byte;
  logic [8:0]  push_length;
  logic [13:0] push_distance;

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

  gusto_command_queue u_command_queue (
    .clk           (clk),
    .rst           (rst),
    .push          (push),
    .push_kind     (push_kind),
    .push_byte     (push_byte),
    .push_length   (push_length),
    .push_distance (push_distance),
    .room          (room),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_kind      (cmd_kind),
    .cmd_byte      (cmd_byte),
    .cmd_length    (cmd_length),
    .cmd_distance  (cmd_distance),
    .cmd_reason    (cmd_reason)
  );

endmodule
