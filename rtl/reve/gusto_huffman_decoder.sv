// ============================================================================
// gusto_huffman_decoder.sv
// DEFLATE block decoder, revision E
// ============================================================================

module gusto_huffman_decoder (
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
  // table SRAM
  output logic        sram_ce,
  output logic        sram_we,
  output logic [6:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata,
  // tokens to the symbol resolve
  input  logic [4:0]  symbol,
  output logic        token_valid,
  output logic [2:0]  token_kind,
  output logic [8:0]  token_index,
  output logic [1:0]  token_source,
  output logic        token_flag,
  output logic [12:0] token_extra,
  output logic [3:0]  token_reason,
  input  logic        room,
  input  logic        kill,
  input  logic        end_done,
  output logic        decoding
);

  import gusto_pkg::*;

  localparam logic [2:0] TOKEN_LITERAL        = 3'd0;
  localparam logic [2:0] TOKEN_LENGTH         = 3'd1;
  localparam logic [2:0] TOKEN_LENGTH_EXTRA   = 3'd2;
  localparam logic [2:0] TOKEN_DISTANCE       = 3'd3;
  localparam logic [2:0] TOKEN_DISTANCE_EXTRA = 3'd4;
  localparam logic [2:0] TOKEN_SLOW           = 3'd5;
  localparam logic [2:0] TOKEN_END            = 3'd6;

  localparam logic [1:0] SOURCE_TABLE  = 2'd0;
  localparam logic [1:0] SOURCE_FIXED  = 2'd1;
  localparam logic [1:0] SOURCE_DIRECT = 2'd2;

  typedef enum logic [4:0] {
    S_IDLE,
    S_HEADER,
    S_BLOCK,
    S_TABLE,
    S_STORED_ALIGN,
    S_STORED_LENGTH,
    S_STORED_CHECK,
    S_STORED_COPY,
    S_LITLEN,
    S_LENGTH_EXTRA,
    S_DIST,
    S_DIST_EXTRA,
    S_TRAILER_ALIGN,
    S_TRAILER,
    S_TAIL,
    S_DRAIN,
    S_FINISH,
    S_WAIT_END
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        final_block;
  logic        fixed_block;
  logic [15:0] stored_left;
  logic [3:0]  trailer_left;

  logic        token_valid_next;
  logic [2:0]  token_kind_next;
  logic [3:0]  token_reason_next;
  logic [8:0]  token_index_next;
  logic [1:0]  token_source_next;
  logic        token_flag_next;
  logic [12:0] token_extra_next;
  logic        final_block_next;
  logic        fixed_block_next;
  logic [15:0] stored_left_next;
  logic [3:0]  trailer_left_next;

  // The bit window control decodes a copy of the state, so the state flops
  // keep the decoder loads and the window selects see a light net. The copy
  // is stored inverted and in a kept block, so synthesis does not merge it
  // into the state.
  logic [4:0]  window_state_n;
  state_t      window_state;

  assign window_state = state_t'(~window_state_n);

  // --------------------------------------------------------------------------
  // Sub-units
  // --------------------------------------------------------------------------

  logic              header_start;
  logic [4:0]        header_need;
  logic [4:0]        header_amount;
  logic              header_finished;
  logic              header_error;
  logic [3:0]        trailer_bytes;

  logic              build_active;
  logic              build_huff;
  logic [4:0]        build_need;
  logic [4:0]        build_amount;
  logic              build_finished;
  logic              build_error;
  logic              build_sram_ce;
  logic              build_sram_we;
  logic [6:0]        build_sram_addr;
  logic [63:0]       build_sram_wdata;

  logic [134:0]      lit_limit;
  logic [134:0]      lit_end;
  logic [134:0]      lit_short_end;
  logic [134:0]      lit_offset;
  logic [14:0]       eob_code;
  logic [14:0]       eob_mask;
  logic [134:0]      dist_limit;
  logic [134:0]      dist_class_end;
  logic [74:0]       dist_offset;

  logic step;
  logic code_class;
  logic [8:0] code_index;

  gusto_header_strip u_header_strip (
    .clk           (clk),
    .rst           (rst),
    .start         (header_start),
    .step          (step && (state == S_HEADER)),
    .bits          (window[15:0]),
    .fill          (fill),
    .done          (window_done),
    .need          (header_need),
    .amount        (header_amount),
    .finished      (header_finished),
    .error         (header_error),
    .trailer_bytes (trailer_bytes)
  );

  gusto_table_build u_table_build (
    .clk            (clk),
    .rst            (rst),
    .active         (build_active),
    .fixed          (fixed_block),
    .step           (step && (state == S_TABLE)),
    .room           (room),
    .bits           (window[13:0]),
    .code_plain     (code_class),
    .code_index     (code_index[4:0]),
    .huff           (build_huff),
    .need           (build_need),
    .amount         (build_amount),
    .finished       (build_finished),
    .error          (build_error),
    .sram_ce        (build_sram_ce),
    .sram_we        (build_sram_we),
    .sram_addr      (build_sram_addr),
    .sram_wdata     (build_sram_wdata),
    .sram_rdata     (sram_rdata),
    .lit_limit      (lit_limit),
    .lit_end        (lit_end),
    .lit_short_end  (lit_short_end),
    .lit_offset     (lit_offset),
    .eob_code       (eob_code),
    .eob_mask       (eob_mask),
    .dist_limit     (dist_limit),
    .dist_class_end (dist_class_end),
    .dist_offset    (dist_offset)
  );

  // --------------------------------------------------------------------------
  // Code comparators
  // --------------------------------------------------------------------------

  // The window prefix, first stream bit as the MSB, is compared against the
  // left-aligned limit of every code length at once. The results form a
  // thermometer, so the code length is the first set bit without a priority
  // chain, and its one-hot form drives the window shift directly. Both codes
  // have their own comparators, so the mode select acts on 15 hit bits rather
  // than on the limits.
  logic [14:0] prefix;
  logic [14:0] class_prefix;
  logic [14:0] dist_prefix;
  logic [14:0] index_prefix;
  logic        dist_mode;
  logic [15:0] lit_below;
  logic [15:1] lit_class;
  logic [15:1] lit_short;
  logic [15:1] lit_hit;
  logic [8:0]  lit_index [1:15];
  logic [15:0] dist_below;
  logic [15:1] dist_class;
  logic [15:1] dist_hit;
  logic [4:0]  dist_index [1:15];
  logic [15:1] code_hit;
  logic        code_valid;
  logic        code_short;
  logic        code_eob;
  logic        code_past_fill;
  logic [8:0]  lit_code_index;
  logic [4:0]  dist_code_index;
  logic        lit_code_class;
  logic        dist_code_class;

  // The literal limits, the literal class limits, the distance comparators
  // and the index adders each read their own copy of the code bits.
  always_comb begin
    for (int position = 0; position < 15; position++) begin
      prefix[14 - position]       = code_bits[position];
      class_prefix[14 - position] = class_bits[position];
      dist_prefix[14 - position]  = dist_bits[position];
      index_prefix[14 - position] = index_bits[position];
    end
  end

  // Flat form of a < b, so that synthesis builds AND and OR trees instead of
  // a carry chain.
  function automatic logic below(input logic [15:0] a, input logic [15:0] b, input int width);
    logic all_equal;
    logic result;
    all_equal = 1'b1;
    result    = 1'b0;
    for (int position = 15; position >= 0; position--) begin
      if (position < width) begin
        result    = result | (all_equal & !a[position] & b[position]);
        all_equal = all_equal & (a[position] ~^ b[position]);
      end
    end
    return result;
  endfunction

  assign dist_mode     = (state == S_DIST);
  assign lit_below[0]  = 1'b0;
  assign dist_below[0] = 1'b0;

  for (genvar length = 1; length <= 15; length++) begin : g_length
    localparam int LSB = (length - 1) * (length + 2) / 2;

    logic [15:0] code;
    logic [15:0] class_code;
    logic [15:0] dist_code;
    logic [15:0] index_code;

    assign code       = 16'(prefix[14 -: length]);
    assign class_code = 16'(class_prefix[14 -: length]);
    assign dist_code  = 16'(dist_prefix[14 -: length]);
    assign index_code = 16'(index_prefix[14 -: length]);

    assign lit_below[length]  = below(code, 16'(lit_limit[LSB +: length + 1]), length + 1);
    assign lit_class[length]  = below(class_code, 16'(lit_end[LSB +: length + 1]), length + 1);
    assign lit_short[length]  = below(class_code, 16'(lit_short_end[LSB +: length + 1]), length + 1);
    assign lit_index[length]  = index_code[8:0] + lit_offset[9*(length-1) +: 9];
    assign lit_hit[length]    = lit_below[length] && !lit_below[length-1];

    assign dist_below[length] = below(dist_code, 16'(dist_limit[LSB +: length + 1]), length + 1);
    assign dist_class[length] = below(dist_code, 16'(dist_class_end[LSB +: length + 1]), length + 1);
    assign dist_index[length] = index_code[4:0] + dist_offset[5*(length-1) +: 5];
    assign dist_hit[length]   = dist_below[length] && !dist_below[length-1];
  end

  // Every class limit lies at or below the limit of its length, so a class
  // test needs only the miss of the shorter length and not the full hit.
  always_comb begin
    lit_code_class  = 1'b0;
    dist_code_class = 1'b0;
    code_short      = 1'b0;
    lit_code_index  = '0;
    dist_code_index = '0;
    for (int length = 1; length <= 15; length++) begin
      lit_code_class  = lit_code_class | (lit_class[length] & !lit_below[length-1]);
      dist_code_class = dist_code_class | (dist_class[length] & !dist_below[length-1]);
      code_short      = code_short | (lit_short[length] & !lit_below[length-1]);
      lit_code_index  = lit_code_index | ({9{lit_hit[length]}} & lit_index[length]);
      dist_code_index = dist_code_index | ({5{dist_hit[length]}} & dist_index[length]);
    end
  end

  assign code_hit   = dist_mode ? dist_hit : lit_hit;
  assign code_valid = dist_mode ? dist_below[15] : lit_below[15];
  assign code_class = dist_mode ? dist_code_class : lit_code_class;
  assign code_index = dist_mode ? {4'b1110, dist_code_index} : lit_code_index;
  assign code_eob   = (eob_mask != 15'd0) && (((class_prefix ^ eob_code) & eob_mask) == 15'd0);

  always_comb begin
    code_past_fill = 1'b0;
    for (int length = 1; length <= 15; length++) begin
      code_past_fill = code_past_fill | (code_hit[length] & (fill < 7'(length)));
    end
  end

  // --------------------------------------------------------------------------
  // Extra bits
  // --------------------------------------------------------------------------

  logic [3:0]  length_extra;
  logic        length_bad;
  logic [3:0]  dist_extra;
  logic        dist_bad;
  logic [3:0]  extra_count;
  logic [12:0] extra_value;

  always_comb begin
    length_bad = (symbol >= 5'd30);
    case (symbol)
      5'd9, 5'd10, 5'd11, 5'd12:   length_extra = 4'd1;
      5'd13, 5'd14, 5'd15, 5'd16:  length_extra = 4'd2;
      5'd17, 5'd18, 5'd19, 5'd20:  length_extra = 4'd3;
      5'd21, 5'd22, 5'd23, 5'd24:  length_extra = 4'd4;
      5'd25, 5'd26, 5'd27, 5'd28:  length_extra = 4'd5;
      default:                     length_extra = 4'd0;
    endcase
    dist_bad   = (symbol >= 5'd30);
    dist_extra = (symbol < 5'd4) ? 4'd0 : 4'(symbol[4:1]) - 4'd1;
  end

  assign extra_count = (state == S_DIST_EXTRA) ? dist_extra : length_extra;
  assign extra_value = window[12:0] & ((13'd1 << extra_count) - 13'd1);

  // One-hot extra count of a symbol, written as range tests on the symbol so
  // that no subtraction sits between the SRAM and the shift select.
  function automatic logic [15:0] extra_select(input logic [4:0] code, input logic distance);
    logic [15:0] select;
    select = '0;
    if (distance) begin
      select[0] = (code[4:1] <= 4'd1);
      for (int count = 1; count <= 14; count++) begin
        select[count] = (code[4:1] == 4'(count + 1));
      end
    end else begin
      select[0] = (code < 5'd9) || (code > 5'd28);
      for (int count = 1; count <= 5; count++) begin
        select[count] = (code >= 5'(4 * count + 5)) && (code <= 5'(4 * count + 8));
      end
    end
    return select;
  endfunction

  // --------------------------------------------------------------------------
  // Window operation of a state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic       huff;
    logic [4:0] need;
    logic [4:0] amount;
  } operation_t;

  function automatic operation_t operation(input state_t current, input logic [4:0] header_need_now,
                                           input logic [4:0] header_amount_now, input logic build_huff_now,
                                           input logic [4:0] build_need_now, input logic [4:0] build_amount_now,
                                           input logic [2:0] align_amount, input logic trailer_open);
    operation_t result;
    result = '0;
    case (current)
      S_HEADER: begin
        result.need   = header_need_now;
        result.amount = header_amount_now;
      end
      S_BLOCK: begin
        result.need   = 5'd3;
        result.amount = 5'd3;
      end
      S_TABLE: begin
        result.huff   = build_huff_now;
        result.need   = build_need_now;
        result.amount = build_amount_now;
      end
      S_STORED_ALIGN, S_TRAILER_ALIGN: begin
        result.amount = {2'b0, align_amount};
      end
      S_STORED_LENGTH, S_STORED_CHECK: begin
        result.need   = 5'd16;
        result.amount = 5'd16;
      end
      S_STORED_COPY: begin
        result.need   = 5'd8;
        result.amount = 5'd8;
      end
      S_LITLEN, S_DIST: begin
        result.huff = 1'b1;
        result.need = 5'd15;
      end
      // The longest count of the state is waited for, so that the SRAM
      // symbol sets only the shift and not the step.
      S_LENGTH_EXTRA: begin
        result.need = 5'd5;
      end
      S_DIST_EXTRA: begin
        result.need = 5'd13;
      end
      S_TRAILER: begin
        if (trailer_open) begin
          result.need   = 5'd8;
          result.amount = 5'd8;
        end
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Steps of the block state machine
  // --------------------------------------------------------------------------

  logic       op_huff;
  logic [4:0] op_need;
  logic [4:0] op_amount;
  logic       have_bits;
  logic       truncated_plain;
  logic       truncated_code;
  logic       truncated_extra;
  logic [3:0] truncated_reason;

  assign {op_huff, op_need, op_amount} = operation(state, header_need, header_amount, build_huff, build_need,
                                                   build_amount, fill[2:0], trailer_left != 4'd0);

  assign have_bits        = (fill >= {2'b0, op_need});
  assign step             = room && (have_bits || window_done);
  // Each state tests only its own kind of shortage, so the code comparators
  // stay off the states that do not decode a code.
  assign truncated_plain  = step && !have_bits;
  assign truncated_code   = step && !have_bits && (!code_valid || code_past_fill);
  assign truncated_extra  = step && !have_bits && (fill < {3'b0, extra_count});
  assign truncated_reason = window_aborted ? SLOW_RESTART : SLOW_TRUNCATED;

  // --------------------------------------------------------------------------
  // Window shift
  // --------------------------------------------------------------------------

  // The same step as above, decoded from the state copy.
  operation_t window_op;
  logic       window_step;
  logic       window_extra;
  logic       window_distance;
  logic       table_source;
  logic       table_open;
  logic [4:0] index_symbol;

  assign window_op       = operation(window_state, header_need, header_amount, build_huff, build_need,
                                     build_amount, fill[2:0], trailer_left != 4'd0);
  assign window_step     = room && ((fill >= {2'b0, window_op.need}) || window_done);
  assign window_extra    = (window_state == S_LENGTH_EXTRA) || (window_state == S_DIST_EXTRA);
  assign window_distance = (window_state == S_DIST_EXTRA);

  // Fixed and direct symbols follow from the token index as in the symbol
  // resolve, so only a table symbol comes from the SRAM. An unused source
  // code reads the table there as well.
  assign table_source = (token_source != SOURCE_FIXED) && (token_source != SOURCE_DIRECT);
  assign index_symbol = (token_source == SOURCE_FIXED)
                        ? (token_index[4:0] ^ {token_index[8] && !(token_index[7] && token_index[6]), 4'b0})
                        : token_index[4:0];

  assign code_step   = window_step && window_op.huff;
  assign code_select = (window_state == S_DIST) ? dist_hit : lit_hit;

  always_comb begin
    shift_select = 17'd1;
    if (window_step && window_extra) begin
      shift_select = table_source ? 17'd0 : {1'b0, extra_select(index_symbol, window_distance)};
    end else if (window_step && !window_op.huff) begin
      shift_select = 17'd1 << window_op.amount;
    end
  end

  // The extra count of a table symbol starts at the SRAM output. Every lane
  // of the word is decoded for both codes, and a lane is then picked by gates
  // that come from flops only, so the SRAM bits need only the lane decode and
  // an AND-OR ahead of the shifter. The select is built once for each 16-bit
  // group of the window and once for the fill, from a kept and inverted copy
  // of the lane index per group, so that no select net drives the whole
  // window. The reset is folded into the gates because the bit window adds
  // this select after its clear.
  logic [4:0][2:0] lane_copy_n;
  logic [4:0][2:0] lane_index;

  for (genvar group = 0; group < 5; group++) begin : g_lane_copy
    (* keep *) always_ff @(posedge clk) begin
      if (!rst) begin
        lane_copy_n[group] <= ~token_index_next[2:0];
      end
    end

    assign lane_index[group] = ~lane_copy_n[group];
  end

  assign table_open = window_step && window_extra && table_source && !rst;

  always_comb begin
    for (int group = 0; group < 5; group++) begin
      logic [2:0] group_lane;
      logic [7:0] length_open;
      logic [7:0] distance_open;
      group_lane                   = lane_index[group];
      table_select[17*group +: 17] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        length_open[lane]   = table_open && !window_distance && (group_lane == 3'(lane));
        distance_open[lane] = table_open && window_distance && (group_lane == 3'(lane));
        if (length_open[lane]) begin
          table_select[17*group +: 17] = table_select[17*group +: 17] | {1'b0, extra_select(sram_rdata[8*lane +: 5], 1'b0)};
        end
        if (distance_open[lane]) begin
          table_select[17*group +: 17] = table_select[17*group +: 17] | {1'b0, extra_select(sram_rdata[8*lane +: 5], 1'b1)};
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sub-unit controls and SRAM port
  // --------------------------------------------------------------------------

  logic kill_now;

  assign kill_now       = kill && (state != S_IDLE) && (state != S_DRAIN)
                          && (state != S_FINISH) && (state != S_WAIT_END);
  assign header_start   = (state == S_IDLE) && body_ready;
  assign build_active   = (state == S_TABLE);
  assign window_flush   = (window_state == S_DRAIN);
  assign window_restart = (window_state == S_WAIT_END) && end_done;
  assign decoding       = (state != S_IDLE);

  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = '0;
    sram_wdata = build_sram_wdata;
    case (state)
      S_TABLE: begin
        sram_ce   = build_sram_ce;
        sram_we   = build_sram_we;
        sram_addr = build_sram_addr;
      end
      S_LITLEN, S_DIST: begin
        sram_ce   = 1'b1;
        sram_addr = {1'b0, code_index[8:3]};
      end
      S_LENGTH_EXTRA, S_DIST_EXTRA: begin
        sram_ce   = 1'b1;
        sram_addr = {1'b0, token_index[8:3]};
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Block state machine
  // --------------------------------------------------------------------------

  always_comb begin
    state_next        = state;
    token_valid_next  = 1'b0;
    token_kind_next   = token_kind;
    token_reason_next = token_reason;
    token_index_next  = token_index;
    token_source_next = token_source;
    token_flag_next   = token_flag;
    token_extra_next  = token_extra;
    final_block_next  = final_block;
    fixed_block_next  = fixed_block;
    stored_left_next  = stored_left;
    trailer_left_next = trailer_left;

    if (kill_now) begin
      state_next = S_DRAIN;
    end else begin
      case (state)
        S_IDLE: begin
          if (body_ready) begin
            state_next = S_HEADER;
          end
        end

        S_HEADER: begin
          if (header_finished) begin
            state_next = S_BLOCK;
          end else if (truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step && header_error) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = SLOW_FORMAT;
            state_next        = S_DRAIN;
          end
        end

        S_BLOCK: begin
          if (truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            final_block_next = window[0];
            case (window[2:1])
              2'd0: begin
                state_next = S_STORED_ALIGN;
              end
              2'd1: begin
                fixed_block_next = 1'b1;
                state_next       = S_TABLE;
              end
              2'd2: begin
                fixed_block_next = 1'b0;
                state_next       = S_TABLE;
              end
              default: begin
                token_valid_next  = 1'b1;
                token_kind_next   = TOKEN_SLOW;
                token_reason_next = SLOW_FORMAT;
                state_next        = S_DRAIN;
              end
            endcase
          end
        end

        S_TABLE: begin
          if (build_finished) begin
            state_next = S_LITLEN;
          end else if (build_huff ? truncated_code : truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step && (build_error || (build_huff && !code_valid))) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = SLOW_FORMAT;
            state_next        = S_DRAIN;
          end
        end

        S_STORED_ALIGN: begin
          if (step) begin
            state_next = S_STORED_LENGTH;
          end
        end

        S_STORED_LENGTH: begin
          if (truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            stored_left_next = window[15:0];
            state_next       = S_STORED_CHECK;
          end
        end

        S_STORED_CHECK: begin
          if (truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            if (window[15:0] != ~stored_left) begin
              token_valid_next  = 1'b1;
              token_kind_next   = TOKEN_SLOW;
              token_reason_next = SLOW_FORMAT;
              state_next        = S_DRAIN;
            end else if (stored_left == 16'd0) begin
              state_next = state_t'(final_block ? S_TRAILER_ALIGN : S_BLOCK);
            end else begin
              state_next = S_STORED_COPY;
            end
          end
        end

        S_STORED_COPY: begin
          if (truncated_plain) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_LITERAL;
            token_index_next  = {1'b0, window[7:0]};
            token_source_next = SOURCE_DIRECT;
            stored_left_next  = stored_left - 16'd1;
            if (stored_left == 16'd1) begin
              state_next = state_t'(final_block ? S_TRAILER_ALIGN : S_BLOCK);
            end
          end
        end

        S_LITLEN: begin
          if (truncated_code) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            token_index_next  = code_index;
            token_source_next = fixed_block ? SOURCE_FIXED : SOURCE_TABLE;
            if (!code_valid) begin
              token_valid_next  = 1'b1;
              token_kind_next   = TOKEN_SLOW;
              token_reason_next = SLOW_FORMAT;
              state_next        = S_DRAIN;
            end else if (code_class) begin
              token_valid_next = 1'b1;
              token_kind_next  = TOKEN_LITERAL;
            end else if (code_eob) begin
              state_next = state_t'(final_block ? S_TRAILER_ALIGN : S_BLOCK);
            end else begin
              token_valid_next = 1'b1;
              token_kind_next  = TOKEN_LENGTH;
              token_flag_next  = !code_short;
              state_next       = state_t'(code_short ? S_DIST : S_LENGTH_EXTRA);
            end
          end
        end

        S_LENGTH_EXTRA: begin
          if (step && length_bad) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = SLOW_FORMAT;
            state_next        = S_DRAIN;
          end else if (truncated_extra) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            token_valid_next = 1'b1;
            token_kind_next  = TOKEN_LENGTH_EXTRA;
            token_extra_next = extra_value;
            state_next       = S_DIST;
          end
        end

        S_DIST: begin
          if (truncated_code) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            token_index_next  = code_index;
            token_source_next = fixed_block ? SOURCE_FIXED : SOURCE_TABLE;
            if (!code_valid) begin
              token_valid_next  = 1'b1;
              token_kind_next   = TOKEN_SLOW;
              token_reason_next = SLOW_FORMAT;
              state_next        = S_DRAIN;
            end else begin
              token_valid_next = 1'b1;
              token_kind_next  = TOKEN_DISTANCE;
              token_flag_next  = code_class;
              state_next       = state_t'(code_class ? S_LITLEN : S_DIST_EXTRA);
            end
          end
        end

        S_DIST_EXTRA: begin
          if (step && dist_bad) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = SLOW_FORMAT;
            state_next        = S_DRAIN;
          end else if (truncated_extra) begin
            token_valid_next  = 1'b1;
            token_kind_next   = TOKEN_SLOW;
            token_reason_next = truncated_reason;
            state_next        = S_DRAIN;
          end else if (step) begin
            token_valid_next = 1'b1;
            token_kind_next  = TOKEN_DISTANCE_EXTRA;
            token_extra_next = extra_value;
            state_next       = S_LITLEN;
          end
        end

        S_TRAILER_ALIGN: begin
          if (step) begin
            trailer_left_next = trailer_bytes;
            state_next        = S_TRAILER;
          end
        end

        S_TRAILER: begin
          if (trailer_left == 4'd0) begin
            state_next = S_TAIL;
          end else if (step) begin
            if (have_bits) begin
              trailer_left_next = trailer_left - 4'd1;
            end else begin
              state_next = S_TAIL;
            end
          end
        end

        // Bytes after the trailer are reported before the end of the body,
        // so a trailing byte wins over a restart that cuts the body later.
        S_TAIL: begin
          if (step) begin
            if (fill != 7'd0) begin
              token_valid_next  = 1'b1;
              token_kind_next   = TOKEN_SLOW;
              token_reason_next = SLOW_TRAILING;
              state_next        = S_DRAIN;
            end else if (window_done) begin
              if (window_aborted) begin
                token_valid_next  = 1'b1;
                token_kind_next   = TOKEN_SLOW;
                token_reason_next = SLOW_RESTART;
              end
              state_next = state_t'(window_aborted ? S_DRAIN : S_FINISH);
            end
          end
        end

        S_DRAIN: begin
          if (window_done) begin
            state_next = S_FINISH;
          end
        end

        S_FINISH: begin
          if (room) begin
            token_valid_next = 1'b1;
            token_kind_next  = TOKEN_END;
            state_next       = S_WAIT_END;
          end
        end

        S_WAIT_END: begin
          if (end_done) begin
            state_next = S_IDLE;
          end
        end

        default: begin
          state_next = S_IDLE;
        end
      endcase
    end
  end

  (* keep *) always_ff @(posedge clk) begin
    if (rst) begin
      window_state_n <= ~S_IDLE;
    end else begin
      window_state_n <= ~state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state          <= S_IDLE;
      token_valid    <= 1'b0;
      final_block    <= 1'b0;
      fixed_block    <= 1'b0;
      stored_left    <= '0;
      trailer_left   <= '0;
    end else begin
      state          <= state_next;
      token_valid    <= token_valid_next;
      final_block    <= final_block_next;
      fixed_block    <= fixed_block_next;
      stored_left    <= stored_left_next;
      trailer_left   <= trailer_left_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      token_kind   <= token_kind_next;
      token_reason <= token_reason_next;
      token_index  <= token_index_next;
      token_source <= token_source_next;
      token_flag   <= token_flag_next;
      token_extra  <= token_extra_next;
    end
  end

endmodule
