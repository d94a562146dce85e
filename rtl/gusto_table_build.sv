// ============================================================================
// gusto_table_build.sv
// Dynamic Huffman table build and code registers
// ============================================================================

module gusto_table_build (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         load_fixed,
  input  logic         abort,
  input  logic         step,
  input  logic [13:0]  bits,
  input  logic         code_plain,
  input  logic [4:0]   code_index,
  output logic         huff,
  output logic [4:0]   need,
  output logic [4:0]   amount,
  output logic         finished,
  output logic         error,
  // table SRAM
  output logic         sram_ce,
  output logic         sram_we,
  output logic [6:0]   sram_addr,
  output logic [63:0]  sram_wdata,
  input  logic [63:0]  sram_rdata,
  // code registers, n + 1 bits for code length n from bit (n - 1) * (n + 2) / 2;
  // the code-length code uses the literal/length registers
  output logic [134:0] lit_limit,
  output logic [134:0] lit_end,
  output logic [134:0] lit_short_end,
  output logic [134:0] lit_offset,
  output logic [14:0]  eob_code,
  output logic [14:0]  eob_mask,
  output logic [134:0] dist_limit,
  output logic [134:0] dist_class_end,
  output logic [74:0]  dist_offset
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [8:0] LIT_SYMBOL_BASE  = 9'd160;
  localparam logic [6:0] LIT_WORD_BASE    = 7'd20;
  localparam logic [6:0] DIST_WORD_BASE   = 7'd56;
  localparam logic [8:0] DIST_LENGTHS     = 9'd288;

  localparam logic [4:0] CL_ORDER [19] = '{
    5'd16, 5'd17, 5'd18, 5'd0, 5'd8, 5'd7, 5'd9, 5'd6, 5'd10, 5'd5,
    5'd11, 5'd4, 5'd12, 5'd3, 5'd13, 5'd2, 5'd14, 5'd1, 5'd15
  };

  typedef enum logic [3:0] {
    T_IDLE,
    T_HEAD,
    T_CL_LENGTHS,
    T_CL_DERIVE,
    T_CL_SORT,
    T_CL_DECODE,
    T_CL_EXTRA,
    T_CL_WAIT,
    T_SORT_PASS,
    T_SORT_RUN,
    T_SORT_DERIVE,
    T_SORT_FLUSH,
    T_DONE,
    T_FAULT
  } state_t;

  typedef enum logic [1:0] {
    PHASE_CL,
    PHASE_LIT,
    PHASE_DIST
  } phase_t;

  state_t state;
  phase_t phase;

  // --------------------------------------------------------------------------
  // Block parameters
  // --------------------------------------------------------------------------

  logic [8:0]  lit_codes;
  logic [5:0]  dist_codes;
  logic [4:0]  cl_codes;
  logic [4:0]  cl_read;
  logic [8:0]  total_codes;
  logic [8:0]  sequence_index;

  logic [2:0]  cl_length [19];
  logic [4:0]  cl_next   [1:7];
  logic [4:0]  cl_sorted [19];
  logic [4:0]  pending_symbol;

  logic [3:0]  eob_length;
  logic [19:0] word_used;
  logic [15:1] lit_present;
  logic [15:1] dist_present;

  assign total_codes = lit_codes + {3'b0, dist_codes};

  // --------------------------------------------------------------------------
  // Code-length writer
  // --------------------------------------------------------------------------

  // Runs of code lengths are packed 16 to a word. Literal/length lengths sit
  // at nibble 0 to 287 and distance lengths at 288 to 319, so one word never
  // mixes the two codes.
  logic        pending_plain;
  logic [4:0]  pending_index;
  logic        run_valid;
  logic [3:0]  run_value;
  logic [7:0]  run_count;
  logic [3:0]  previous_length;
  logic [8:0]  write_address;
  logic [63:0] length_word;

  logic        writer_valid;
  logic [3:0]  writer_value;
  logic [7:0]  writer_count;
  logic        writer_in_lit;
  logic [3:0]  writer_lane;
  logic [4:0]  writer_word;
  logic [8:0]  region_end;
  logic [8:0]  region_room;
  logic [4:0]  word_room;
  logic [4:0]  segment;
  logic [8:0]  next_address;
  logic        region_done;
  logic        word_done;
  logic        writer_store;
  logic [63:0] length_word_next;

  assign pending_symbol = cl_sorted[pending_index];
  assign writer_valid   = pending_plain || run_valid;
  assign writer_value  = pending_plain ? pending_symbol[3:0] : run_value;
  assign writer_count  = pending_plain ? 8'd1 : run_count;
  assign writer_in_lit = (write_address < DIST_LENGTHS);
  assign writer_lane   = write_address[3:0];
  assign writer_word   = write_address[8:4];
  assign region_end    = writer_in_lit ? lit_codes : DIST_LENGTHS + {3'b0, dist_codes};
  assign region_room   = region_end - write_address;
  assign word_room     = 5'd16 - {1'b0, writer_lane};

  always_comb begin
    segment = (writer_count > 8'(word_room)) ? word_room : writer_count[4:0];
    if (region_room < 9'(segment)) begin
      segment = region_room[4:0];
    end
  end

  assign next_address = write_address + {4'b0, segment};
  assign region_done  = (next_address == region_end);
  assign word_done    = ({1'b0, writer_lane} + segment == 5'd16);
  assign writer_store = writer_valid && (word_done || region_done);

  always_comb begin
    length_word_next = length_word;
    for (int lane = 0; lane < 16; lane++) begin
      if (lane >= int'(writer_lane) && lane < int'(writer_lane) + int'(segment)) begin
        length_word_next[4*lane +: 4] = writer_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol sort
  // --------------------------------------------------------------------------

  // Each pass collects the symbols of one code length in increasing order,
  // four per cycle, into two 8-symbol banks that are written as whole words.
  // The pass also counts them, so the code registers of that length are
  // derived as soon as the pass ends.
  logic [3:0]  sort_length;
  logic [19:0] sort_words;
  logic        sort_inflight;
  logic [4:0]  sort_inflight_word;
  logic [15:0] queue_mask [3];
  logic [4:0]  queue_word [3];
  logic [1:0]  queue_count;
  logic [15:0] arriving_mask;
  logic        queue_push;
  logic        queue_pop;
  logic [8:0]  sort_position;
  logic [8:0]  pass_position;
  logic [8:0]  pass_class;
  logic [3:0]  pass_short;
  logic [7:0]  bank [2][8];
  logic        bank_pending;
  logic        bank_pending_select;
  logic [6:0]  bank_pending_address;

  logic [15:0] current_mask;
  logic [4:0]  current_word;
  logic [15:0] taken_mask;
  logic [3:0]  lane_pick [4];
  logic [2:0]  taken_count;
  logic [2:0]  short_count;
  logic [15:0] left_mask;
  logic        many_left;
  logic        pass_empty;
  logic        read_issue;
  logic [4:0]  read_word;
  logic [6:0]  area_base;
  logic [8:0]  bank_slot [4];

  // Matches of a word read from the SRAM are queued first, so the SRAM output
  // reaches only a compare and a register. Reads are issued while the queue
  // has room for them.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      arriving_mask[lane] = (sram_rdata[4*lane +: 4] == sort_length);
    end
  end

  assign queue_push   = sort_inflight && (arriving_mask != 16'd0);
  assign current_mask = (queue_count != 2'd0) ? queue_mask[0] : 16'd0;
  assign current_word = queue_word[0];

  always_comb begin
    logic [2:0] seen;
    seen        = '0;
    taken_mask  = '0;
    short_count = '0;
    for (int pick = 0; pick < 4; pick++) begin
      lane_pick[pick] = '0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (current_mask[lane] && seen < 3'd4) begin
        taken_mask[lane]     = 1'b1;
        lane_pick[seen[1:0]] = 4'(lane);
        seen                 = seen + 3'd1;
        if ((phase == PHASE_LIT) ? (lane >= 1 && lane <= 8) : (lane <= 3)) begin
          short_count = short_count + 3'd1;
        end
      end
    end
    taken_count = seen;
  end

  always_comb begin
    read_word = '0;
    for (int word = 19; word >= 0; word--) begin
      if (sort_words[word]) begin
        read_word = 5'(word);
      end
    end
  end

  always_comb begin
    for (int pick = 0; pick < 4; pick++) begin
      bank_slot[pick] = sort_position + 9'(pick);
    end
  end

  assign left_mask  = current_mask & ~taken_mask;
  assign many_left  = (left_mask != 16'd0);
  assign queue_pop  = (queue_count != 2'd0) && !many_left;
  assign read_issue = (state == T_SORT_RUN) && !bank_pending && (sort_words != 20'd0)
                      && ({1'b0, queue_count} + {2'b0, sort_inflight} < 3'd3);
  assign pass_empty = (sort_words == 20'd0) && !sort_inflight
                      && ((queue_count == 2'd0) || ((queue_count == 2'd1) && queue_pop));
  assign area_base  = (phase == PHASE_DIST) ? DIST_WORD_BASE : LIT_WORD_BASE;

  // --------------------------------------------------------------------------
  // Canonical code derivation
  // --------------------------------------------------------------------------

  // One code length per step: first code, limit, class limits and the offset
  // from a code to its symbol index. The code-length code is counted straight
  // from its 19 lengths and derived into the literal/length registers.
  logic [3:0]  derive_length;
  logic [15:0] derive_cum;
  logic        derive_loaded;
  logic [8:0]  derive_count;
  logic [8:0]  derive_class;
  logic [4:0]  cl_count;
  logic [4:0]  cl_plain;
  logic [16:0] derive_start;
  logic [16:0] derive_cum_next;
  logic [16:0] derive_class_end;
  logic [15:0] derive_short_end;
  logic [8:0]  derive_offset;
  logic [16:0] length_space;
  logic        derive_over;
  logic        eob_missing;

  always_comb begin
    cl_count = '0;
    cl_plain = '0;
    for (int symbol = 0; symbol < 19; symbol++) begin
      if ({1'b0, cl_length[symbol]} == derive_length) begin
        cl_count = cl_count + 5'd1;
        if (symbol < 16) begin
          cl_plain = cl_plain + 5'd1;
        end
      end
    end
  end

  // Counts are registered first, so each length takes two cycles and the
  // count and the limit arithmetic fall into separate cycles.
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      derive_loaded <= 1'b0;
    end else if ((state == T_CL_DERIVE) || (state == T_SORT_DERIVE)) begin
      if (!derive_loaded) begin
        derive_loaded <= 1'b1;
        derive_count  <= (phase == PHASE_CL) ? 9'(cl_count) : sort_position - pass_position;
        derive_class  <= (phase == PHASE_CL) ? 9'(cl_plain) : pass_class;
      end else if (step) begin
        derive_loaded <= 1'b0;
      end
    end
  end
  assign length_space     = 17'd1 << derive_length;
  assign derive_start     = {derive_cum, 1'b0};
  assign derive_cum_next  = derive_start + 17'(derive_count);
  assign derive_class_end = derive_start + 17'(derive_class);
  assign derive_short_end = 16'(derive_class_end + 17'(eob_length == derive_length) + 17'(pass_short));
  assign derive_over      = (derive_cum_next > length_space);
  assign eob_missing      = (phase == PHASE_LIT) && (derive_length == 4'd15) && (eob_length == 4'd0);

  assign derive_offset = ((phase == PHASE_LIT) ? LIT_SYMBOL_BASE : 9'd0) + pass_position - derive_start[8:0];

  // --------------------------------------------------------------------------
  // Window requests
  // --------------------------------------------------------------------------

  logic [2:0] extra_bits;
  logic [7:0] extra_value;
  logic [7:0] repeat_count;
  logic       repeat_error;

  always_comb begin
    case (pending_symbol)
      5'd16:   extra_bits = 3'd2;
      5'd17:   extra_bits = 3'd3;
      default: extra_bits = 3'd7;
    endcase
  end

  assign extra_value  = {1'b0, bits[6:0]} & ((8'd1 << extra_bits) - 8'd1);
  assign repeat_count = extra_value + ((pending_symbol == 5'd18) ? 8'd11 : 8'd3);
  assign repeat_error = ((pending_symbol == 5'd16) && (sequence_index == 9'd0))
                        || ((sequence_index + 9'(repeat_count)) > total_codes);

  assign huff     = (state == T_CL_DECODE) && !run_valid;
  assign finished = (state == T_DONE);

  always_comb begin
    need   = 5'd0;
    amount = 5'd0;
    error  = 1'b0;
    case (state)
      T_HEAD: begin
        need   = 5'd14;
        amount = 5'd14;
      end
      T_CL_LENGTHS: begin
        need   = 5'd3;
        amount = 5'd3;
      end
      T_CL_DECODE: begin
        need = run_valid ? 5'd0 : 5'd15;
      end
      T_CL_EXTRA: begin
        need   = 5'(extra_bits);
        amount = 5'(extra_bits);
      end
      T_FAULT: begin
        error = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM port
  // --------------------------------------------------------------------------

  always_comb begin
    sram_ce    = 1'b0;
    sram_we    = 1'b0;
    sram_addr  = '0;
    sram_wdata = length_word_next;
    if (writer_store) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = {2'b0, writer_word};
    end else if (bank_pending || (state == T_SORT_FLUSH && sort_position[2:0] != 3'd0)) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = bank_pending ? bank_pending_address : area_base + 7'(sort_position[8:3]);
      for (int slot = 0; slot < 8; slot++) begin
        sram_wdata[8*slot +: 8] = bank[bank_pending ? bank_pending_select : sort_position[3]][slot];
      end
    end else if (read_issue) begin
      sram_ce   = 1'b1;
      sram_addr = {2'b0, read_word};
    end
  end

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state         <= T_IDLE;
      pending_plain <= 1'b0;
      run_valid     <= 1'b0;
      sort_inflight <= 1'b0;
    end else begin
      pending_plain <= 1'b0;

      case (state)
        T_IDLE: begin
          if (start) begin
            state <= T_HEAD;
          end
        end

        T_HEAD: begin
          if (step) begin
            lit_codes  <= 9'd257 + {4'b0, bits[4:0]};
            dist_codes <= 6'd1 + {1'b0, bits[9:5]};
            cl_codes   <= 5'd4 + {1'b0, bits[13:10]};
            cl_read    <= '0;
            for (int symbol = 0; symbol < 19; symbol++) begin
              cl_length[symbol] <= '0;
            end
            state <= T_CL_LENGTHS;
          end
        end

        T_CL_LENGTHS: begin
          if (step) begin
            cl_length[CL_ORDER[cl_read]] <= bits[2:0];
            cl_read <= cl_read + 5'd1;
            if (cl_read + 5'd1 == cl_codes) begin
              state         <= T_CL_DERIVE;
              phase         <= PHASE_CL;
              derive_length <= 4'd1;
              derive_cum    <= '0;
              pass_position <= '0;
            end
          end
        end

        T_CL_DERIVE: begin
          if (step && derive_loaded && derive_over) begin
            state <= T_FAULT;
          end else if (step && derive_loaded) begin
            if (derive_length <= 4'd7) begin
              cl_next[derive_length[2:0]] <= pass_position[4:0];
            end
            derive_cum    <= derive_cum_next[15:0];
            pass_position <= pass_position + derive_count;
            derive_length <= derive_length + 4'd1;
            if (derive_length == 4'd15) begin
              state   <= T_CL_SORT;
              cl_read <= '0;
            end
          end
        end

        T_CL_SORT: begin
          if (cl_length[cl_read] != 3'd0) begin
            cl_sorted[cl_next[cl_length[cl_read]]] <= cl_read;
            cl_next[cl_length[cl_read]]            <= cl_next[cl_length[cl_read]] + 5'd1;
          end
          cl_read <= cl_read + 5'd1;
          if (cl_read == 5'd18) begin
            eob_length      <= '0;
            word_used       <= '0;
            lit_present     <= '0;
            dist_present    <= '0;
            sequence_index  <= '0;
            write_address   <= '0;
            length_word     <= '0;
            previous_length <= '0;
            state           <= T_CL_DECODE;
          end
        end

        T_CL_DECODE: begin
          if (step && huff) begin
            pending_index <= code_index;
            if (code_plain) begin
              pending_plain  <= 1'b1;
              sequence_index <= sequence_index + 9'd1;
              if (sequence_index + 9'd1 == total_codes) begin
                state <= T_CL_WAIT;
              end
            end else begin
              state <= T_CL_EXTRA;
            end
          end
        end

        T_CL_EXTRA: begin
          if (step && repeat_error) begin
            state <= T_FAULT;
          end else if (step) begin
            run_valid      <= 1'b1;
            run_value      <= (pending_symbol == 5'd16) ? previous_length : 4'd0;
            run_count      <= repeat_count;
            sequence_index <= sequence_index + 9'(repeat_count);
            state          <= (sequence_index + 9'(repeat_count) == total_codes) ? T_CL_WAIT : T_CL_DECODE;
          end
        end

        T_CL_WAIT: begin
          if (!writer_valid) begin
            state         <= T_SORT_PASS;
            phase         <= PHASE_LIT;
            sort_length   <= 4'd1;
            derive_length <= 4'd1;
            derive_cum    <= '0;
          end
        end

        T_SORT_PASS: begin
          pass_position <= sort_position;
          pass_class    <= '0;
          pass_short    <= '0;
          queue_count   <= '0;
          if ((phase == PHASE_DIST) ? dist_present[sort_length] : lit_present[sort_length]) begin
            sort_words <= (phase == PHASE_DIST) ? (word_used & 20'hc0000) : (word_used & 20'h3ffff);
            state      <= T_SORT_RUN;
          end else begin
            state <= T_SORT_DERIVE;
          end
        end

        T_SORT_RUN: begin
          sort_inflight <= read_issue;
          if (read_issue) begin
            sort_words[read_word] <= 1'b0;
            sort_inflight_word    <= read_word;
          end
          if (queue_pop) begin
            queue_mask[0] <= queue_mask[1];
            queue_word[0] <= queue_word[1];
            queue_mask[1] <= queue_mask[2];
            queue_word[1] <= queue_word[2];
          end else begin
            queue_mask[0] <= left_mask;
          end
          if (queue_push) begin
            queue_mask[queue_count - 2'(queue_pop)] <= arriving_mask;
            queue_word[queue_count - 2'(queue_pop)] <= sort_inflight_word;
          end
          queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
          if (phase == PHASE_LIT ? (current_word < 5'd16) : (current_word == 5'd18)) begin
            pass_class <= pass_class + 9'(phase == PHASE_LIT ? taken_count : short_count);
          end
          if (phase == PHASE_LIT && current_word == 5'd16) begin
            pass_short <= pass_short + 4'(short_count);
          end
          if (pass_empty) begin
            state <= T_SORT_DERIVE;
          end
        end

        T_SORT_DERIVE: begin
          if (step && derive_loaded && (derive_over || eob_missing)) begin
            state <= T_FAULT;
          end else if (step && derive_loaded) begin
            derive_cum    <= derive_cum_next[15:0];
            derive_length <= derive_length + 4'd1;
            sort_length   <= sort_length + 4'd1;
            state         <= (derive_length == 4'd15) ? T_SORT_FLUSH : T_SORT_PASS;
          end
        end

        T_SORT_FLUSH: begin
          if (!bank_pending) begin
            if (phase == PHASE_DIST) begin
              state <= T_DONE;
            end else begin
              phase         <= PHASE_DIST;
              sort_length   <= 4'd1;
              derive_length <= 4'd1;
              derive_cum    <= '0;
              state         <= T_SORT_PASS;
            end
          end
        end

        T_DONE: begin
          state <= T_IDLE;
        end

        T_FAULT: begin
        end

        default: begin
          state <= T_IDLE;
        end
      endcase

      // code-length writer
      if (writer_valid) begin
        previous_length <= writer_value;
        write_address   <= (region_done && writer_in_lit) ? DIST_LENGTHS : next_address;
        length_word     <= (word_done || region_done) ? 64'd0 : length_word_next;
        if (run_valid) begin
          run_count <= run_count - 8'(segment);
          if (run_count == 8'(segment)) begin
            run_valid <= 1'b0;
          end
        end
        if (writer_value != 4'd0) begin
          word_used[writer_word] <= 1'b1;
          if (writer_in_lit) begin
            lit_present[writer_value] <= 1'b1;
          end else begin
            dist_present[writer_value] <= 1'b1;
          end
        end
        if (write_address == 9'd256) begin
          eob_length <= writer_value;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sort banks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state == T_SORT_RUN) begin
      for (int pick = 0; pick < 4; pick++) begin
        if (3'(pick) < taken_count) begin
          bank[bank_slot[pick][3]][bank_slot[pick][2:0]] <= (phase == PHASE_DIST)
            ? {3'b0, current_word[0], lane_pick[pick]} : {current_word[3:0], lane_pick[pick]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      bank_pending <= 1'b0;
    end else begin
      if (!writer_store) begin
        bank_pending <= 1'b0;
      end
      if (state == T_SORT_RUN) begin
        sort_position <= sort_position + 9'(taken_count);
        for (int pick = 0; pick < 4; pick++) begin
          if (3'(pick) < taken_count && bank_slot[pick][2:0] == 3'd7) begin
            bank_pending         <= 1'b1;
            bank_pending_select  <= bank_slot[pick][3];
            bank_pending_address <= area_base + 7'(bank_slot[pick][8:3]);
          end
        end
      end else if (state == T_CL_WAIT || (state == T_SORT_FLUSH && !bank_pending)) begin
        sort_position <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Code registers
  // --------------------------------------------------------------------------

  // Fixed code of RFC 1951: lengths 7 (256-279), 8 (0-143, 280-287) and
  // 9 (144-255); distances all of length 5.
  function automatic logic [16:0] fixed_lit_limit(input int length);
    case (length)
      7:       return 17'd24;
      8:       return 17'd200;
      default: return (length < 7) ? 17'd0 : 17'(17'd512 << (length - 9));
    endcase
  endfunction

  function automatic logic [16:0] fixed_lit_end(input int length);
    return (length == 8) ? 17'd192 : (length <= 7) ? 17'd0 : fixed_lit_limit(length);
  endfunction

  function automatic logic [16:0] fixed_short_end(input int length);
    return (length == 7) ? 17'd9 : fixed_lit_end(length);
  endfunction

  function automatic logic [8:0] fixed_lit_offset(input int length);
    case (length)
      7:       return 9'd160;
      8:       return 9'd136;
      9:       return 9'd448;
      default: return 9'd0;
    endcase
  endfunction

  function automatic logic [16:0] fixed_dist_limit(input int length);
    return (length < 5) ? 17'd0 : 17'(17'd32 << (length - 5));
  endfunction

  function automatic logic [16:0] fixed_dist_class_end(input int length);
    return (length == 5) ? 17'd4 : fixed_dist_limit(length);
  endfunction

  logic write_dist_set;
  logic write_lit_set;

  // A faulty code is written anyway, because the block ends with the fault
  // and the next block loads every register again.
  assign write_dist_set = step && derive_loaded && (state == T_SORT_DERIVE) && (phase == PHASE_DIST);
  assign write_lit_set  = step && derive_loaded && (((state == T_CL_DERIVE) && (phase == PHASE_CL))
                          || ((state == T_SORT_DERIVE) && (phase == PHASE_LIT)));

  for (genvar length = 1; length <= 15; length++) begin : g_code
    localparam int LSB = (length - 1) * (length + 2) / 2;
    localparam int OFFSET_LSB = 9 * (length - 1);
    localparam int DIST_OFFSET_LSB = 5 * (length - 1);

    always_ff @(posedge clk) begin
      if (load_fixed) begin
        lit_limit[LSB +: length + 1]      <= fixed_lit_limit(length)[length:0];
        lit_end[LSB +: length + 1]        <= fixed_lit_end(length)[length:0];
        lit_short_end[LSB +: length + 1]  <= fixed_short_end(length)[length:0];
        lit_offset[OFFSET_LSB +: 9]       <= fixed_lit_offset(length);
        dist_limit[LSB +: length + 1]     <= fixed_dist_limit(length)[length:0];
        dist_class_end[LSB +: length + 1] <= fixed_dist_class_end(length)[length:0];
        dist_offset[DIST_OFFSET_LSB +: 5] <= '0;
      end else if (derive_length == 4'(length)) begin
        if (write_dist_set) begin
          dist_limit[LSB +: length + 1]     <= derive_cum_next[length:0];
          dist_class_end[LSB +: length + 1] <= derive_class_end[length:0];
          dist_offset[DIST_OFFSET_LSB +: 5] <= derive_offset[4:0];
        end
        if (write_lit_set) begin
          lit_limit[LSB +: length + 1]     <= derive_cum_next[length:0];
          lit_end[LSB +: length + 1]       <= derive_class_end[length:0];
          lit_short_end[LSB +: length + 1] <= derive_short_end[length:0];
          lit_offset[OFFSET_LSB +: 9]      <= derive_offset;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_fixed) begin
      eob_code <= 15'd0;
      eob_mask <= 15'h7f00;
    end else if (write_lit_set && phase == PHASE_LIT && eob_length == derive_length) begin
      eob_code <= 15'(derive_class_end << (4'd15 - derive_length));
      eob_mask <= 15'(15'h7fff << (4'd15 - derive_length));
    end
  end

endmodule
