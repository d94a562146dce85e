// ============================================================================
// gusto_symbol_resolve.sv
// Symbols to commands with distance checks
// ============================================================================

module gusto_symbol_resolve (
  input  logic        clk,
  input  logic        rst,
  input  logic        token_valid,
  input  logic [2:0]  token_kind,
  input  logic [8:0]  token_index,
  input  logic [1:0]  token_source,
  input  logic        token_flag,
  input  logic [12:0] token_extra,
  input  logic [3:0]  token_reason,
  input  logic [63:0] sram_rdata,
  output logic [4:0]  symbol_code,
  output logic        push,
  output logic [1:0]  push_kind,
  output logic [7:0]  push_byte,
  output logic [8:0]  push_length,
  output logic [13:0] push_distance,
  output logic        kill,
  output logic        end_done
);

  import gusto_pkg::*;

  localparam logic [2:0] TOKEN_LITERAL        = 3'd0;
  localparam logic [2:0] TOKEN_LENGTH         = 3'd1;
  localparam logic [2:0] TOKEN_LENGTH_EXTRA   = 3'd2;
  localparam logic [2:0] TOKEN_DISTANCE       = 3'd3;
  localparam logic [2:0] TOKEN_DISTANCE_EXTRA = 3'd4;
  localparam logic [2:0] TOKEN_SLOW           = 3'd5;
  localparam logic [2:0] TOKEN_END            = 3'd6;

  localparam logic [1:0] SOURCE_FIXED  = 2'd1;
  localparam logic [1:0] SOURCE_DIRECT = 2'd2;

  localparam logic [15:0] FAR_LIMIT = 16'd8192;

  // --------------------------------------------------------------------------
  // Base tables of RFC 1951
  // --------------------------------------------------------------------------

  function automatic logic [8:0] length_base(input logic [4:0] code);
    case (code)
      5'd1:    return 9'd3;
      5'd2:    return 9'd4;
      5'd3:    return 9'd5;
      5'd4:    return 9'd6;
      5'd5:    return 9'd7;
      5'd6:    return 9'd8;
      5'd7:    return 9'd9;
      5'd8:    return 9'd10;
      5'd9:    return 9'd11;
      5'd10:   return 9'd13;
      5'd11:   return 9'd15;
      5'd12:   return 9'd17;
      5'd13:   return 9'd19;
      5'd14:   return 9'd23;
      5'd15:   return 9'd27;
      5'd16:   return 9'd31;
      5'd17:   return 9'd35;
      5'd18:   return 9'd43;
      5'd19:   return 9'd51;
      5'd20:   return 9'd59;
      5'd21:   return 9'd67;
      5'd22:   return 9'd83;
      5'd23:   return 9'd99;
      5'd24:   return 9'd115;
      5'd25:   return 9'd131;
      5'd26:   return 9'd163;
      5'd27:   return 9'd195;
      5'd28:   return 9'd227;
      5'd29:   return 9'd258;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [15:0] dist_base(input logic [4:0] code);
    case (code)
      5'd0:    return 16'd1;
      5'd1:    return 16'd2;
      5'd2:    return 16'd3;
      5'd3:    return 16'd4;
      5'd4:    return 16'd5;
      5'd5:    return 16'd7;
      5'd6:    return 16'd9;
      5'd7:    return 16'd13;
      5'd8:    return 16'd17;
      5'd9:    return 16'd25;
      5'd10:   return 16'd33;
      5'd11:   return 16'd49;
      5'd12:   return 16'd65;
      5'd13:   return 16'd97;
      5'd14:   return 16'd129;
      5'd15:   return 16'd193;
      5'd16:   return 16'd257;
      5'd17:   return 16'd385;
      5'd18:   return 16'd513;
      5'd19:   return 16'd769;
      5'd20:   return 16'd1025;
      5'd21:   return 16'd1537;
      5'd22:   return 16'd2049;
      5'd23:   return 16'd3073;
      5'd24:   return 16'd4097;
      5'd25:   return 16'd6145;
      5'd26:   return 16'd8193;
      5'd27:   return 16'd12289;
      5'd28:   return 16'd16385;
      5'd29:   return 16'd24577;
      5'd30:   return 16'd32769;
      default: return 16'd49153;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Symbol of the current token
  // --------------------------------------------------------------------------

  // Fixed code in canonical order: 256-279, 0-143, 280-287, 144-255, from
  // index 160; fixed distances from index 448. Only the low eight bits of a
  // symbol are kept, as in the SRAM.
  logic [7:0] table_byte;
  logic [7:0] fixed_symbol;
  logic [7:0] symbol;

  assign table_byte = sram_rdata[8*token_index[2:0] +: 8];

  always_comb begin
    if (token_index >= 9'd448) begin
      fixed_symbol = {3'b0, token_index[4:0]};
    end else if (token_index >= 9'd336) begin
      fixed_symbol = 8'(token_index - 9'd192);
    end else if (token_index >= 9'd328) begin
      fixed_symbol = 8'(token_index - 9'd48);
    end else if (token_index >= 9'd184) begin
      fixed_symbol = 8'(token_index - 9'd184);
    end else begin
      fixed_symbol = 8'(token_index + 9'd96);
    end
  end

  always_comb begin
    case (token_source)
      SOURCE_FIXED:  symbol = fixed_symbol;
      SOURCE_DIRECT: symbol = token_index[7:0];
      default:       symbol = table_byte;
    endcase
  end

  // The decoder needs only the low five bits, and for the fixed code they
  // follow from the index without the subtractions above: lengths 257-279 sit
  // at index 161-183 and 280-287 at 328-335.
  always_comb begin
    case (token_source)
      SOURCE_FIXED:  symbol_code = token_index[4:0] ^ {token_index[8] && !(token_index[7] && token_index[6]), 4'b0};
      SOURCE_DIRECT: symbol_code = token_index[4:0];
      default:       symbol_code = table_byte[4:0];
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage A: symbol values
  // --------------------------------------------------------------------------

  logic        a_valid;
  logic [2:0]  a_kind;
  logic [15:0] a_value;
  logic        a_flag;
  logic [3:0]  a_reason;
  logic [15:0] value;

  always_comb begin
    case (token_kind)
      TOKEN_LITERAL:  value = {8'b0, symbol[7:0]};
      TOKEN_LENGTH:   value = {7'b0, length_base(symbol[4:0])};
      TOKEN_DISTANCE: value = dist_base(symbol[4:0]);
      default:        value = {3'b0, token_extra};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= token_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_kind   <= token_kind;
    a_value  <= value;
    a_flag   <= token_flag;
    a_reason <= token_reason;
  end

  // --------------------------------------------------------------------------
  // Stage B: pair assembly
  // --------------------------------------------------------------------------

  logic [8:0]  pair_length;
  logic [15:0] pair_distance;
  logic        b_valid;
  logic [1:0]  b_kind;
  logic [7:0]  b_byte;
  logic [15:0] b_distance;
  logic [8:0]  b_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid && ((a_kind == TOKEN_LITERAL) || (a_kind == TOKEN_SLOW) || (a_kind == TOKEN_END)
                 || (a_kind == TOKEN_DISTANCE_EXTRA) || ((a_kind == TOKEN_DISTANCE) && a_flag));
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      case (a_kind)
        TOKEN_LENGTH: begin
          pair_length <= a_value[8:0];
        end
        TOKEN_LENGTH_EXTRA: begin
          pair_length <= pair_length + a_value[8:0];
        end
        TOKEN_DISTANCE: begin
          pair_distance <= a_value;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    b_byte      <= (a_kind == TOKEN_SLOW) ? {4'b0, a_reason} : a_value[7:0];
    b_distance <= (a_kind == TOKEN_DISTANCE_EXTRA) ? pair_distance + a_value : a_value;
    case (a_kind)
      TOKEN_LITERAL: b_kind <= CMD_LITERAL;
      TOKEN_SLOW:    b_kind <= CMD_SLOW;
      TOKEN_END:     b_kind <= CMD_END;
      default:       b_kind <= CMD_COPY;
    endcase
  end

  // --------------------------------------------------------------------------
  // Stage C: distance checks
  // --------------------------------------------------------------------------

  // Once a SLOW command has left, every later command of the body is dropped
  // until its END, and the decoder is told to drain. The byte count stops
  // once it passes 32768, which is beyond every distance.
  logic [15:0] produced;
  logic        dead;
  logic        far;
  logic        bad;

  // The next length reaches pair_length no earlier than the cycle after a
  // copy leaves, so the copy takes its length from there.
  assign b_increment  = (b_kind == CMD_LITERAL) ? 9'd1 : (b_kind == CMD_COPY) ? pair_length : 9'd0;
  assign far          = (b_distance > FAR_LIMIT);
  assign bad          = (b_distance > produced);
  assign push         = b_valid && (!dead || (b_kind == CMD_END));
  assign end_done     = b_valid && (b_kind == CMD_END);
  assign kill         = dead;
  assign push_length   = pair_length;
  assign push_distance = b_distance[13:0];

  always_comb begin
    push_kind = b_kind;
    push_byte = b_byte;
    if (b_kind == CMD_COPY && far) begin
      push_kind = CMD_SLOW;
      push_byte = {4'b0, SLOW_FAR_DISTANCE};
    end else if (b_kind == CMD_COPY && bad) begin
      push_kind = CMD_SLOW;
      push_byte = {4'b0, SLOW_BAD_DISTANCE};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      produced <= '0;
      dead     <= 1'b0;
    end else if (b_valid) begin
      if (b_kind == CMD_END) begin
        produced <= '0;
        dead     <= 1'b0;
      end else begin
        if (push && push_kind == CMD_SLOW) begin
          dead <= 1'b1;
        end
        if (!produced[15]) begin
          produced <= produced + 16'(b_increment);
        end
      end
    end
  end

endmodule
