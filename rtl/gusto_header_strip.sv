// ============================================================================
// gusto_header_strip.sv
// Framing detection and gzip or zlib header skip
// ============================================================================

module gusto_header_strip (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        step,
  input  logic [15:0] bits,
  input  logic [6:0]  fill,
  input  logic        done,
  output logic [4:0]  need,
  output logic [4:0]  amount,
  output logic        finished,
  output logic        error,
  output logic [3:0]  trailer_bytes
);

  typedef enum logic [3:0] {
    H_IDLE,
    H_FORMAT,
    H_GZIP_ID,
    H_GZIP_METHOD,
    H_GZIP_FLAGS,
    H_GZIP_FIXED,
    H_EXTRA_LENGTH,
    H_EXTRA_DATA,
    H_NAME,
    H_COMMENT,
    H_HEADER_CRC,
    H_ZLIB,
    H_DONE
  } state_t;

  state_t      state;
  logic [4:1]  flags;
  logic [15:0] skip_count;

  // --------------------------------------------------------------------------
  // Format test on the first two bytes
  // --------------------------------------------------------------------------

  // Modulo 31 by folding 5-bit digits, because 32 is 1 modulo 31.
  logic [6:0] fold_first;
  logic [5:0] fold_second;
  logic [4:0] fold_third;
  logic       check_ok;
  logic       is_gzip;
  logic       is_zlib;
  logic [15:0] header_word;

  assign header_word = {bits[7:0], bits[15:8]};
  assign fold_first  = 7'(header_word[4:0]) + 7'(header_word[9:5]) + 7'(header_word[14:10]) + 7'(header_word[15]);
  assign fold_second = 6'(fold_first[4:0]) + 6'(fold_first[6:5]);
  assign fold_third  = fold_second[4:0] + 5'(fold_second[5]);
  assign check_ok    = (fold_third == 5'd0) || (fold_third == 5'd31);

  assign is_gzip = (fill >= 7'd16) && (bits[7:0] == 8'h1f) && (bits[15:8] == 8'h8b);
  assign is_zlib = (fill >= 7'd16) && (bits[3:0] == 4'd8) && (bits[7:4] <= 4'd7) && check_ok;

  // --------------------------------------------------------------------------
  // Window requests
  // --------------------------------------------------------------------------

  always_comb begin
    need   = 5'd0;
    amount = 5'd0;
    error  = 1'b0;
    case (state)
      H_FORMAT: begin
        need = done ? 5'd0 : 5'd16;
      end
      H_GZIP_ID, H_GZIP_FIXED, H_EXTRA_LENGTH, H_HEADER_CRC: begin
        need   = 5'd16;
        amount = 5'd16;
      end
      H_GZIP_METHOD: begin
        need   = 5'd8;
        amount = 5'd8;
        error  = step && (bits[7:0] != 8'd8);
      end
      H_GZIP_FLAGS, H_EXTRA_DATA, H_NAME, H_COMMENT: begin
        need   = 5'd8;
        amount = 5'd8;
      end
      H_ZLIB: begin
        need   = 5'd16;
        amount = 5'd16;
        error  = step && bits[13];
      end
      default: begin
      end
    endcase
  end

  assign finished = (state == H_DONE);

  // --------------------------------------------------------------------------
  // Header walk
  // --------------------------------------------------------------------------

  // Optional gzip fields in the order of RFC 1952: FEXTRA, FNAME, FCOMMENT, FHCRC
  function automatic state_t after_fields(input logic [4:1] remaining_flags);
    if (remaining_flags[2]) begin
      return H_EXTRA_LENGTH;
    end else if (remaining_flags[3]) begin
      return H_NAME;
    end else if (remaining_flags[4]) begin
      return H_COMMENT;
    end else if (remaining_flags[1]) begin
      return H_HEADER_CRC;
    end
    return H_DONE;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= H_IDLE;
      flags         <= '0;
      skip_count    <= '0;
      trailer_bytes <= '0;
    end else if (start) begin
      state <= H_FORMAT;
    end else if (step && !error) begin
      case (state)
        H_FORMAT: begin
          if (is_gzip) begin
            state         <= H_GZIP_ID;
            trailer_bytes <= 4'd8;
          end else if (is_zlib) begin
            state         <= H_ZLIB;
            trailer_bytes <= 4'd4;
          end else begin
            state         <= H_DONE;
            trailer_bytes <= 4'd0;
          end
        end
        H_GZIP_ID: begin
          state <= H_GZIP_METHOD;
        end
        H_GZIP_METHOD: begin
          state <= H_GZIP_FLAGS;
        end
        H_GZIP_FLAGS: begin
          flags      <= bits[4:1];
          skip_count <= 16'd3;
          state      <= H_GZIP_FIXED;
        end
        H_GZIP_FIXED: begin
          skip_count <= skip_count - 16'd1;
          if (skip_count == 16'd1) begin
            state <= after_fields(flags[4:1]);
          end
        end
        H_EXTRA_LENGTH: begin
          skip_count <= bits;
          flags[2]   <= 1'b0;
          state      <= state_t'((bits == 16'd0) ? after_fields({flags[4:3], 1'b0, flags[1]}) : state_t'(H_EXTRA_DATA));
        end
        H_EXTRA_DATA: begin
          skip_count <= skip_count - 16'd1;
          if (skip_count == 16'd1) begin
            state <= after_fields(flags[4:1]);
          end
        end
        H_NAME: begin
          if (bits[7:0] == 8'd0) begin
            flags[3] <= 1'b0;
            state    <= after_fields({flags[4], 1'b0, flags[2:1]});
          end
        end
        H_COMMENT: begin
          if (bits[7:0] == 8'd0) begin
            flags[4] <= 1'b0;
            state    <= after_fields({1'b0, flags[3:1]});
          end
        end
        H_HEADER_CRC: begin
          state <= H_DONE;
        end
        H_ZLIB: begin
          state <= H_DONE;
        end
        H_DONE: begin
          state <= H_IDLE;
        end
        default: begin
        end
      endcase
    end
  end

endmodule
