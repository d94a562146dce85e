// ============================================================================
// gusto_table_build.sv
// Dynamic Huffman table build, revision E
// ============================================================================

module gusto_table_build (
  input  logic         clk,
  input  logic         rst,
  input  logic         active,
  input  logic         fixed,
  input  logic         step,
  input  logic         room,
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

  localparam logic [94:0] CL_ORDER = {5'd15, 5'd1, 5'd14, 5'd2, 5'd13, 5'd3, 5'd12, 5'd4, 5'd11, 5'd5, 5'd10, 5'd6, 5'd9, 5'd7, 5'd8, 5'd0, 5'd18, 5'd17, 5'd16};

  typedef enum logic [3:0] {
    T_IDLE,
    T_HEAD,
    T_CL_LENGTHS,
    T_CL_DERIVE,
    T_CL_SORT,
    T_CL_DECODE,
    T_CL_REPEAT,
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
  logic   clear;

  // The decoder holds the build in its idle state outside its table state, so
  // the clear comes from a register and not from the decode of the header.
  assign clear = rst || !active;

  // --------------------------------------------------------------------------
  // Block parameters
  // --------------------------------------------------------------------------

  logic [8:0]  lit_codes;
  logic [5:0]  dist_codes;
  logic [4:0]  cl_codes;
  logic [4:0]  cl_read;
  logic [3:0]  derive_length;
  logic [8:0]  codes_left;
  logic        first_length;
  logic        pending_first;

  logic [18:0][2:0] cl_length;
  logic [7:1][4:0]  cl_next;
  logic [18:0][4:0] cl_sorted;
  logic [4:0]  pending_symbol;

  logic [3:0]  eob_length;
  logic [19:0] word_used;
  logic [15:1] lit_present;
  logic [15:1] dist_present;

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
  logic        length_word_clear;
  logic        store_pending;
  logic [4:0]  store_word;

  logic        writer_valid;
  logic [3:0]  writer_value;
  logic [7:0]  writer_count;
  logic        writer_in_lit;
  logic [3:0]  writer_lane;
  logic [4:0]  writer_word;
  logic [8:0]  region_room;
  logic [4:0]  word_room;
  logic [4:0]  segment;
  logic [8:0]  next_address;
  logic        region_done;
  logic        word_done;
  logic        writer_store;
  logic [4:0]  segment_end;
  logic [63:0] length_word_next;

  assign pending_symbol = cl_sorted[pending_index];
  assign writer_valid   = pending_plain || run_valid;
  assign writer_value  = pending_plain ? pending_symbol[3:0] : run_value;
  assign writer_count  = pending_plain ? 8'd1 : run_count;
  assign writer_in_lit = (write_address < DIST_LENGTHS);
  assign writer_lane   = write_address[3:0];
  assign writer_word   = write_address[8:4];
  assign word_room     = 5'd16 - {1'b0, writer_lane};

  always_comb begin
    segment = (writer_count > 8'(word_room)) ? word_room : writer_count[4:0];
    if (region_room < 9'(segment)) begin
      segment = region_room[4:0];
    end
  end

  assign next_address = write_address + {4'b0, segment};
  assign region_done  = (region_room == 9'(segment));
  assign word_done    = (segment_end == 5'd16);
  assign writer_store = writer_valid && (word_done || region_done);

  // A finished word stays in length_word and goes to the SRAM in the next
  // cycle, so the SRAM inputs come from flops. The next segment starts from a
  // cleared word instead.
  assign segment_end = {1'b0, writer_lane} + segment;

  always_comb begin
    length_word_next = length_word_clear ? 64'd0 : length_word;
    for (int lane = 0; lane < 16; lane++) begin
      if ((4'(lane) >= writer_lane) && (5'(lane) < segment_end)) begin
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
  logic [19:0] sort_words;
  logic        sort_inflight;
  logic [4:0]  sort_inflight_word;
  logic [2:0][15:0] queue_mask;
  logic [2:0][4:0]  queue_word;
  logic [1:0]  queue_count;
  logic [15:0] arriving_mask;
  logic        queue_push;
  logic        queue_pop;
  logic [8:0]  sort_position;
  logic [8:0]  pass_position;
  logic [8:0]  pass_class;
  logic [3:0]  pass_short;
  logic [127:0] bank;
  logic        bank_pending;
  logic        bank_pending_select;
  logic [6:0]  bank_pending_address;

  logic [15:0] current_mask;
  logic [4:0]  current_word;
  logic [15:0] taken_mask;
  logic [3:0][3:0] lane_pick;
  logic [2:0]  taken_count;
  logic [2:0]  short_count;
  logic        pick_class;
  logic        pick_short;
  logic [15:0] left_mask;
  logic        many_left;
  logic        pass_empty;
  logic        read_issue;
  logic [4:0]  read_word;
  logic [6:0]  area_base;

  logic        pick_valid;
  logic [3:0][3:0] pick_lane;
  logic [2:0]  pick_count;
  logic [8:0]  pick_position;
  logic [3:0]  pick_word;
  logic        pick_high;
  logic [8:0]  bank_slot [4];

  // Matches of a word read from the SRAM are queued first, so the SRAM output
  // reaches only a compare and a register. Reads are issued while the queue
  // has room for them.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      arriving_mask[lane] = (sram_rdata[4*lane +: 4] == derive_length);
    end
  end

  assign queue_push   = sort_inflight && (arriving_mask != 16'd0);
  assign current_mask = (queue_count != 2'd0) ? queue_mask[0] : 16'd0;
  assign current_word = queue_word[0];

  // Rank of each lane among the set lanes below it, as a thermometer that
  // saturates at five. Groups of four lanes are counted first and then
  // combined, to keep the pick shallow.
  function automatic logic [5:1] count_add(input logic [5:1] a, input logic [5:1] b);
    logic [5:1] sum;
    for (int k = 1; k <= 5; k++) begin
      sum[k] = a[k] | b[k];
      for (int j = 1; j < k; j++) begin
        sum[k] = sum[k] | (a[j] & b[k-j]);
      end
    end
    return sum;
  endfunction

  logic [5:1] local_below [16];
  logic [5:1] lane_below  [16];
  logic [5:1] group_count [4];
  logic [5:1] group_below [4];
  logic [5:1] mask_count;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [5:1] local_count;
      local_count = '0;
      for (int lane = 0; lane < 4; lane++) begin
        local_below[4*group + lane] = local_count;
        local_count = count_add(local_count, {4'b0, current_mask[4*group + lane]});
      end
      group_count[group] = local_count;
    end
    group_below[0] = '0;
    group_below[1] = group_count[0];
    group_below[2] = count_add(group_count[0], group_count[1]);
    group_below[3] = count_add(group_below[2], group_count[2]);
    mask_count     = count_add(group_below[3], group_count[3]);
    for (int lane = 0; lane < 16; lane++) begin
      lane_below[lane] = count_add(group_below[lane / 4], local_below[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      taken_mask[lane] = current_mask[lane] && !lane_below[lane][4];
    end
    for (int pick = 0; pick < 4; pick++) begin
      lane_pick[pick] = '0;
      for (int lane = 0; lane < 16; lane++) begin
        if (current_mask[lane] && (lane_below[lane][4:1] == 4'((1 << pick) - 1))) begin
          lane_pick[pick] = lane_pick[pick] | 4'(lane);
        end
      end
    end
    taken_count = mask_count[4] ? 3'd4 : mask_count[3] ? 3'd3 : mask_count[2] ? 3'd2 : mask_count[1] ? 3'd1 : 3'd0;
  end

  always_comb begin
    read_word = '0;
    for (int word = 19; word >= 0; word--) begin
      if (sort_words[word]) begin
        read_word = 5'(word);
      end
    end
  end

  assign left_mask  = current_mask & ~taken_mask;
  assign many_left  = mask_count[5];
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
  logic [15:0] derive_cum;
  logic        derive_loaded;
  logic        derive_ready;
  logic [8:0]  derive_count;
  logic [8:0]  derive_class;
  logic [8:0]  count_now;
  logic [8:0]  class_now;
  logic [3:0]  short_now;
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

  logic [18:0] cl_match;
  logic [2:0]  cl_group [5];

  always_comb begin
    for (int symbol = 0; symbol < 19; symbol++) begin
      cl_match[symbol] = ({1'b0, cl_length[symbol]} == derive_length);
    end
    for (int group = 0; group < 4; group++) begin
      cl_group[group] = 3'(cl_match[4*group]) + 3'(cl_match[4*group + 1])
                        + 3'(cl_match[4*group + 2]) + 3'(cl_match[4*group + 3]);
    end
    cl_group[4] = 3'(cl_match[16]) + 3'(cl_match[17]) + 3'(cl_match[18]);
    cl_plain    = (5'(cl_group[0]) + 5'(cl_group[1])) + (5'(cl_group[2]) + 5'(cl_group[3]));
    cl_count    = cl_plain + 5'(cl_group[4]);
  end

  // Fixed code of RFC 1951 as counts per length: literal/length lengths 7
  // (256-279), 8 (0-143, 280-287) and 9 (144-255), all distances length 5.
  // The counts of the next length are registered one step ahead, so a fixed
  // block derives one length per cycle.
  logic [8:0] fixed_count;
  logic [8:0] fixed_class;
  logic [3:0] fixed_short;
  logic [8:0] next_count;
  logic [8:0] next_class;
  logic [3:0] next_short;
  logic [3:0] next_length;

  assign next_length = (derive_length == 4'd15) ? 4'd1 : derive_length + 4'd1;

  always_comb begin
    next_count = '0;
    next_class = '0;
    next_short = '0;
    if ((phase == PHASE_LIT) && (derive_length != 4'd15)) begin
      case (next_length)
        4'd7: begin
          next_count = 9'd24;
          next_short = 4'd8;
        end
        4'd8: begin
          next_count = 9'd152;
          next_class = 9'd144;
        end
        4'd9: begin
          next_count = 9'd112;
          next_class = 9'd112;
        end
        default: begin
        end
      endcase
    end else if (next_length == 4'd5) begin
      next_count = 9'd32;
      next_class = 9'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (state == T_IDLE) begin
      fixed_count <= '0;
      fixed_class <= '0;
      fixed_short <= '0;
    end else if (step) begin
      fixed_count <= next_count;
      fixed_class <= next_class;
      fixed_short <= next_short;
    end
  end

  assign count_now = fixed ? fixed_count : derive_count;
  assign class_now = fixed ? fixed_class : derive_class;
  assign short_now = fixed ? fixed_short : pass_short;

  // Counts are registered first, so each length takes two cycles and the
  // count and the limit arithmetic fall into separate cycles. The last picks
  // of a pass reach the class counts one cycle late, so the load waits.
  always_ff @(posedge clk) begin
    if (clear) begin
      derive_loaded <= 1'b0;
    end else if ((state == T_CL_DERIVE) || (state == T_SORT_DERIVE)) begin
      if (!derive_loaded && !pick_valid) begin
        derive_loaded <= 1'b1;
        derive_count  <= (phase == PHASE_CL) ? 9'(cl_count) : sort_position - pass_position;
        derive_class  <= (phase == PHASE_CL) ? 9'(cl_plain) : pass_class;
      end else if (step) begin
        derive_loaded <= 1'b0;
      end
    end
  end

  assign derive_ready     = derive_loaded || fixed;
  assign length_space     = 17'd1 << derive_length;
  assign derive_start     = {derive_cum, 1'b0};
  assign derive_cum_next  = derive_start + 17'(count_now);
  assign derive_class_end = derive_start + 17'(class_now);
  assign derive_short_end = 16'(derive_class_end + 17'(eob_length == derive_length) + 17'(short_now));
  assign derive_over      = (derive_cum_next > length_space);
  assign eob_missing      = (phase == PHASE_LIT) && (derive_length == 4'd15) && (eob_length == 4'd0);

  assign derive_offset = ((phase == PHASE_LIT) ? LIT_SYMBOL_BASE : 9'd0) + pass_position - derive_start[8:0];

  // --------------------------------------------------------------------------
  // Window requests
  // --------------------------------------------------------------------------

  // A repeat code is looked up in the cycle after its decode, so the extra
  // bits meet only a mask, a compare and one adder.
  logic [2:0] extra_bits;
  logic [2:0] repeat_bits;
  logic [3:0] repeat_base;
  logic       repeat_zero;
  logic       repeat_fault;
  logic [9:0] repeat_room;
  logic [6:0] extra_value;
  logic       repeat_error;

  always_comb begin
    case (pending_symbol)
      5'd16:   extra_bits = 3'd2;
      5'd17:   extra_bits = 3'd3;
      default: extra_bits = 3'd7;
    endcase
  end

  assign extra_value  = bits[6:0] & 7'((8'd1 << repeat_bits) - 8'd1);
  assign repeat_error = repeat_fault || repeat_room[9] || ({3'b0, extra_value} > repeat_room);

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
        need   = 5'(repeat_bits);
        amount = 5'(repeat_bits);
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
    sram_wdata = length_word;
    if (store_pending) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = {2'b0, store_word};
    end else if (bank_pending || (state == T_SORT_FLUSH && sort_position[2:0] != 3'd0)) begin
      sram_ce   = 1'b1;
      sram_we   = 1'b1;
      sram_addr = bank_pending ? bank_pending_address : area_base + 7'(sort_position[8:3]);
      for (int slot = 0; slot < 8; slot++) begin
        sram_wdata[8*slot +: 8] = bank[64*(bank_pending ? bank_pending_select : sort_position[3]) + 8*slot +: 8];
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
    if (clear) begin
      state         <= T_IDLE;
      pending_plain <= 1'b0;
      run_valid     <= 1'b0;
      sort_inflight <= 1'b0;
      store_pending <= 1'b0;
    end else begin
      pending_plain <= 1'b0;
      store_pending <= writer_store;

      case (state)
        T_IDLE: begin
          if (fixed) begin
            phase         <= PHASE_LIT;
            derive_length <= 4'd1;
            derive_cum    <= '0;
            pass_position <= '0;
            eob_length    <= 4'd7;
            state         <= T_SORT_DERIVE;
          end else begin
            state <= T_HEAD;
          end
        end

        T_HEAD: begin
          if (step) begin
            lit_codes    <= 9'd257 + {4'b0, bits[4:0]};
            dist_codes   <= 6'd1 + {1'b0, bits[9:5]};
            cl_codes     <= 5'd4 + {1'b0, bits[13:10]};
            codes_left   <= 9'd258 + {4'b0, bits[4:0]} + {4'b0, bits[9:5]};
            first_length <= 1'b1;
            cl_read      <= '0;
            for (int symbol = 0; symbol < 19; symbol++) begin
              cl_length[symbol] <= '0;
            end
            state <= T_CL_LENGTHS;
          end
        end

        T_CL_LENGTHS: begin
          if (step) begin
            cl_length[CL_ORDER[5*cl_read +: 5]] <= bits[2:0];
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

        // An over-subscribed length only redirects the state, so the fault
        // test stays off the enables of the other registers.
        T_CL_DERIVE: begin
          if (step && derive_loaded) begin
            if (derive_length <= 4'd7) begin
              cl_next[derive_length[2:0]] <= pass_position[4:0];
            end
            derive_cum    <= derive_cum_next[15:0];
            pass_position <= pass_position + derive_count;
            derive_length <= derive_length + 4'd1;
            cl_read       <= '0;
            if (derive_over) begin
              state <= T_FAULT;
            end else if (derive_length == 4'd15) begin
              state <= T_CL_SORT;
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
            write_address   <= '0;
            region_room     <= lit_codes;
            length_word     <= '0;
            previous_length <= '0;
            state           <= T_CL_DECODE;
          end
        end

        // Every decoded code counts as one length at first, so only the
        // pending flag and the state wait for the code class. A repeat code
        // takes its count back in the next state.
        T_CL_DECODE: begin
          if (step && huff) begin
            pending_index <= code_index;
            pending_first <= first_length;
            codes_left    <= codes_left - 9'd1;
            first_length  <= 1'b0;
            if (code_plain) begin
              pending_plain <= 1'b1;
              if (codes_left == 9'd1) begin
                state <= T_CL_WAIT;
              end
            end else begin
              state <= T_CL_REPEAT;
            end
          end
        end

        T_CL_REPEAT: begin
          repeat_bits  <= extra_bits;
          repeat_base  <= (pending_symbol == 5'd18) ? 4'd11 : 4'd3;
          repeat_zero  <= (pending_symbol != 5'd16);
          repeat_fault <= (pending_symbol == 5'd16) && pending_first;
          repeat_room  <= {1'b0, codes_left} - ((pending_symbol == 5'd18) ? 10'd10 : 10'd2);
          state        <= T_CL_EXTRA;
        end

        T_CL_EXTRA: begin
          if (step && repeat_error) begin
            state <= T_FAULT;
          end else if (step) begin
            run_valid    <= 1'b1;
            run_value    <= repeat_zero ? 4'd0 : previous_length;
            run_count    <= {4'b0, repeat_base} + {1'b0, extra_value};
            codes_left   <= repeat_room[8:0] - {2'b0, extra_value};
            first_length <= 1'b0;
            state        <= state_t'((repeat_room == {3'b0, extra_value}) ? T_CL_WAIT : T_CL_DECODE);
          end
        end

        T_CL_WAIT: begin
          if (!writer_valid) begin
            state         <= T_SORT_PASS;
            phase         <= PHASE_LIT;
            derive_length <= 4'd1;
            derive_cum    <= '0;
          end
        end

        T_SORT_PASS: begin
          pass_position <= sort_position;
          queue_count   <= '0;
          if ((phase == PHASE_DIST) ? dist_present[derive_length] : lit_present[derive_length]) begin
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
          if (pass_empty) begin
            state <= T_SORT_DERIVE;
          end
        end

        T_SORT_DERIVE: begin
          if (step && derive_ready) begin
            derive_cum    <= derive_cum_next[15:0];
            derive_length <= derive_length + 4'd1;
            if (derive_over || eob_missing) begin
              state <= T_FAULT;
            end else if (!fixed) begin
              state <= state_t'((derive_length == 4'd15) ? T_SORT_FLUSH : T_SORT_PASS);
            end else if (derive_length != 4'd15) begin
              pass_position <= pass_position + count_now;
            end else if (phase == PHASE_LIT) begin
              phase         <= PHASE_DIST;
              derive_length <= 4'd1;
              derive_cum    <= '0;
              pass_position <= '0;
            end else begin
              state <= T_DONE;
            end
          end
        end

        T_SORT_FLUSH: begin
          if (!bank_pending) begin
            if (phase == PHASE_DIST) begin
              state <= T_DONE;
            end else begin
              phase         <= PHASE_DIST;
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
        previous_length   <= writer_value;
        write_address     <= (region_done && writer_in_lit) ? DIST_LENGTHS : next_address;
        region_room       <= (region_done && writer_in_lit) ? 9'(dist_codes) : region_room - 9'(segment);
        length_word       <= length_word_next;
        length_word_clear <= word_done || region_done;
        store_word        <= writer_word;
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
      if (state == T_CL_SORT) begin
        length_word_clear <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sort banks
  // --------------------------------------------------------------------------

  // The picks are registered before they are written to the banks, so the
  // slot arithmetic is off the pick path.
  always_ff @(posedge clk) begin
    if (clear) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (state == T_SORT_RUN) && (taken_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    pick_count    <= taken_count;
    pick_position <= sort_position;
    pick_word     <= current_word[3:0];
    pick_high     <= current_word[4];
    for (int pick = 0; pick < 4; pick++) begin
      pick_lane[pick] <= lane_pick[pick];
    end
  end

  always_comb begin
    short_count = '0;
    for (int pick = 0; pick < 4; pick++) begin
      bank_slot[pick] = pick_position + 9'(pick);
      if ((3'(pick) < pick_count) && ((phase == PHASE_LIT) ? ((pick_lane[pick] >= 4'd1) && (pick_lane[pick] <= 4'd8))
                                                          : (pick_lane[pick] <= 4'd3))) begin
        short_count = short_count + 3'd1;
      end
    end
  end

  // Literals (words 0 to 15) and the first four distances (word 18) count
  // towards the class limit, lengths 3 to 10 (word 16) towards the short limit.
  assign pick_class = (phase == PHASE_LIT) ? !pick_high : (pick_high && (pick_word == 4'd2));
  assign pick_short = (phase == PHASE_LIT) && pick_high && (pick_word == 4'd0);

  always_ff @(posedge clk) begin
    if (state == T_SORT_PASS) begin
      pass_class <= '0;
      pass_short <= '0;
    end else if (pick_valid) begin
      if (pick_class) begin
        pass_class <= pass_class + 9'((phase == PHASE_LIT) ? pick_count : short_count);
      end
      if (pick_short) begin
        pass_short <= pass_short + 4'(short_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 16; slot++) begin
      logic [3:0] offset;
      offset = 4'(slot) - pick_position[3:0];
      if (pick_valid && (offset < 4'(pick_count))) begin
        bank[8*slot +: 8] <= (phase == PHASE_DIST)
          ? {3'b0, pick_word[0], pick_lane[offset[1:0]]} : {pick_word, pick_lane[offset[1:0]]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      bank_pending <= 1'b0;
    end else begin
      if (!store_pending) begin
        bank_pending <= 1'b0;
      end
      if (pick_valid) begin
        for (int pick = 0; pick < 4; pick++) begin
          if (3'(pick) < pick_count && bank_slot[pick][2:0] == 3'd7) begin
            bank_pending         <= 1'b1;
            bank_pending_select  <= bank_slot[pick][3];
            bank_pending_address <= area_base + 7'(bank_slot[pick][8:3]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == T_SORT_RUN) begin
      sort_position <= sort_position + 9'(taken_count);
    end else if (state == T_CL_WAIT || (state == T_SORT_FLUSH && !bank_pending)) begin
      sort_position <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Code registers
  // --------------------------------------------------------------------------

  logic derive_step;
  logic write_dist_set;
  logic write_lit_set;

  // The derive states request no bits, so the decoder steps them whenever
  // the command queue has room. The enables take that form instead of the
  // step, which carries the fill compare of the decoder.
  assign derive_step = room && active;

  // A faulty code is written anyway, because the block ends with the fault
  // and the next block loads every register again.
  assign write_dist_set = derive_step && derive_ready && (state == T_SORT_DERIVE) && (phase == PHASE_DIST);
  assign write_lit_set  = derive_step && derive_ready && (((state == T_CL_DERIVE) && (phase == PHASE_CL))
                          || ((state == T_SORT_DERIVE) && (phase == PHASE_LIT)));

  for (genvar length = 1; length <= 15; length++) begin : g_code
    localparam int LSB = (length - 1) * (length + 2) / 2;
    localparam int OFFSET_LSB = 9 * (length - 1);
    localparam int DIST_OFFSET_LSB = 5 * (length - 1);

    always_ff @(posedge clk) begin
      if (derive_length == 4'(length)) begin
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
    if (write_lit_set && phase == PHASE_LIT && eob_length == derive_length) begin
      eob_code <= 15'(derive_class_end << (4'd15 - derive_length));
      eob_mask <= 15'(15'h7fff << (4'd15 - derive_length));
    end
  end

endmodule
