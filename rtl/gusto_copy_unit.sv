// ============================================================================
// gusto_copy_unit.sv
// Command sequencing, copy reads, skip steps and tail rescan
// ============================================================================

module gusto_copy_unit (
  input  logic               clk,
  input  logic               rst,
  // commands from the front
  input  logic               cmd_valid,
  output logic               cmd_ready,
  input  logic [1:0]         cmd_kind,
  input  logic [7:0]         cmd_byte,
  input  logic [8:0]         cmd_length,
  input  logic [13:0]        cmd_distance,
  input  logic [3:0]         cmd_reason,
  // recent-byte buffer
  input  logic [719:0]       slot_data,
  output logic               produce_valid,
  output logic [1:0]         produce_slot,
  output logic [15:0]        produce_lanes,
  output logic [239:0]       produce_data,
  // history banks
  output logic               history_read,
  output logic               history_write_request,
  output logic               history_write_bank,
  output logic [7:0]         history_address,
  output logic [255:0]       history_write_data,
  input  logic [239:0]       history_bank0,
  input  logic [239:0]       history_bank1,
  // matcher
  output logic               scan_valid,
  output logic [1:0]         scan_kind,
  output logic [7:0]         scan_byte,
  output logic [25:0]        scan_position,
  output logic               scan_literal,
  output logic [5:0]         scan_limit,
  output logic [1:0]         scan_slot,
  output logic [1:0]         scan_tag,
  input  logic               head_done,
  input  logic [1:0]         head_done_tag,
  input  logic [1:0]         scan_pending,
  input  logic [2:0]         slot_pending,
  input  logic               matcher_busy,
  // events
  input  logic [3:0]         event_count,
  output logic               body_start,
  output logic               slow_valid,
  output logic [3:0]         slow_reason,
  output logic               end_valid,
  // status
  output logic [25:0]        bytes_count,
  output logic [25:0]        scanned_count,
  output logic [25:0]        skipped_count,
  output logic               copy_active
);

  import gusto_pkg::CMD_LITERAL;
  import gusto_pkg::CMD_COPY;
  import gusto_pkg::CMD_END;

  // shortest remainder worth skipping
  localparam logic [8:0] SKIP_MIN = 9'd32;

  localparam logic [2:0] PHASE_LITERAL    = 3'd0;
  localparam logic [2:0] PHASE_SETUP      = 3'd1;
  localparam logic [2:0] PHASE_HEAD       = 3'd2;
  localparam logic [2:0] PHASE_SKIP       = 3'd3;
  localparam logic [2:0] PHASE_TAIL_START = 3'd4;
  localparam logic [2:0] PHASE_TAIL       = 3'd5;
  localparam logic [2:0] PHASE_END        = 3'd6;
  localparam logic [2:0] PHASE_SLOW       = 3'd7;

  localparam logic [1:0] STATUS_NEED    = 2'd0;
  localparam logic [1:0] STATUS_PENDING = 2'd1;
  localparam logic [1:0] STATUS_READY   = 2'd2;
  localparam logic [1:0] STATUS_BUFFER  = 2'd3;

  localparam logic [1:0] KIND_SCAN    = 2'd0;
  localparam logic [1:0] KIND_RESCAN  = 2'd1;
  localparam logic [1:0] KIND_RESTART = 2'd2;

  // slot of the word delta words behind the word in slot, modulo 3
  function automatic logic [1:0] slot_back(input logic [1:0] slot, input logic [1:0] delta);
    logic [2:0] sum;
    sum = 3'(slot) + 3'd3 - 3'(delta);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] slot_next(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [1:0]       queue_count;
  logic [1:0][24:0] queue_entry;
  logic [24:0]      cmd_entry;
  logic [9:0]       cmd_words;
  logic             queue_push;
  logic             queue_pop;
  logic [1:0]       head_kind;
  logic [22:0]      head_fields;
  logic [8:0]       head_length;
  logic [13:0]      head_key;

  assign cmd_ready  = (queue_count != 2'd2);
  assign queue_push = cmd_valid & cmd_ready;

  // distance in whole words, rounded up
  assign cmd_words = 10'((15'(cmd_distance) + 15'd15) >> 4);

  // An entry keeps only the fields of its kind. A copy distance is kept as
  // its word count and its low four bits (the distance key), which together
  // give the distance exactly.
  always_comb begin
    case (cmd_kind)
      CMD_LITERAL: cmd_entry = {cmd_kind, 15'd0, cmd_byte};
      CMD_COPY:    cmd_entry = {cmd_kind, cmd_length, cmd_words, cmd_distance[3:0]};
      default:     cmd_entry = {cmd_kind, 19'd0, cmd_reason};
    endcase
  end

  assign {head_kind, head_fields} = queue_entry[0];
  assign head_length = head_fields[22:14];
  assign head_key    = head_fields[13:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_entry[0] <= (queue_count == 2'd2) ? queue_entry[1] : cmd_entry;
    end else if (queue_push && queue_count == 2'd0) begin
      queue_entry[0] <= cmd_entry;
    end
    if (queue_push && (queue_count - 2'(queue_pop)) == 2'd1) begin
      queue_entry[1] <= cmd_entry;
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================

  // current command
  logic        current_valid;
  logic [2:0]  phase;
  logic [22:0] current_fields;
  logic [7:0]  current_byte;
  logic [8:0]  current_length;
  logic [13:0] current_key;
  logic [3:0]  current_reason;
  logic        current_skippable;
  logic        head_skippable;
  logic [8:0]  remaining;
  logic [5:0]  report_limit;
  logic        head_seen;
  logic [1:0]  copy_tag;
  logic [5:0]  tail_depth;
  logic [5:0]  tail_left;
  logic [3:0]  rescan_lane;
  logic        body_open;
  logic        root_known;
  logic        restarting;

  assign current_byte   = current_fields[7:0];
  assign current_reason = current_fields[3:0];
  assign current_length = current_fields[22:14];
  assign current_key    = current_fields[13:0];

  // front of the inflated text
  logic [25:0] position;
  logic [3:0]  front_lane;
  logic [3:0]  front_lane_n;
  logic [1:0]  front_slot;
  logic [1:0]  unwritten;
  logic [8:0]  write_word;
  logic [1:0]  write_slot;
  logic [1:0]  front_slot_next;
  logic [25:0] scanned;
  logic [25:0] skipped;

  // source window: two consecutive words, the low one low_delta words
  // behind the front word
  logic        window_valid;
  logic        window_tail;
  logic [13:0] window_key;
  logic [3:0]  coarse_select;
  logic [3:0]  fine_select;
  logic        window_aligned;
  logic [4:0]  window_split;
  logic [2:0]  low_delta;
  logic [2:0]  low_delta_next;
  logic [8:0]  low_word;
  logic [1:0]  low_status;
  logic [1:0]  high_status;

  // Copies of the window state for the flag check alone, so that the check
  // adds no load to the skip loop's registers. The bank copy is held
  // inverted because synthesis merges flops with equal inputs.
  logic        low_even;
  logic        low_arriving;
  logic        high_arriving;
  logic        low_waiting;
  logic        high_waiting;
  logic [239:0] low_data;
  logic [239:0] high_data;

  // ==========================================================================
  // Window view after forwarding
  // ==========================================================================

  logic         low_in_buffer;
  logic         high_in_buffer;
  logic [2:0]   low_select;
  logic [2:0]   high_select;
  logic         low_entry;
  logic         high_entry;

  logic [2:0]   low_select_next;
  logic [2:0]   high_select_next;
  logic [2:0]   low_upper_select;
  logic [2:0]   high_upper_select;
  logic         low_upper_entry;
  logic         high_upper_entry;

  // Copies of the selects for the depth state alone, so that the skip
  // decision does not start on the 240-bit select nets. They are held
  // inverted because synthesis merges flops with equal inputs.
  logic [2:0]   low_known_select_n;
  logic [2:0]   high_known_select_n;
  logic         low_known_entry_n;
  logic         high_known_entry_n;
  logic [239:0] low_view;
  logic [239:0] high_view;
  logic [2:0]   slot_complete;
  logic         low_known;
  logic         high_known;
  logic         low_ready;
  logic         high_ready;

  // Slot selects are registered one-hot, so the skip loop starts at a
  // two-level and-or instead of the slot arithmetic.
  assign low_in_buffer  = ~low_entry;
  assign high_in_buffer = ~high_entry;

  // The upper eight lanes take their own copy of the selects, which halves
  // the load on each select net of the data path. The copy has no reset, so
  // synthesis keeps it apart from the selects above.
  always_comb begin
    low_view[119:0]    = low_data[119:0]    & {120{low_entry}};
    high_view[119:0]   = high_data[119:0]   & {120{high_entry}};
    low_view[239:120]  = low_data[239:120]  & {120{low_upper_entry}};
    high_view[239:120] = high_data[239:120] & {120{high_upper_entry}};
    for (int k = 0; k < 3; k++) begin
      low_view[119:0]    = low_view[119:0]    | (slot_data[240*k +: 120]       & {120{low_select[k]}});
      high_view[119:0]   = high_view[119:0]   | (slot_data[240*k +: 120]       & {120{high_select[k]}});
      low_view[239:120]  = low_view[239:120]  | (slot_data[240*k + 120 +: 120] & {120{low_upper_select[k]}});
      high_view[239:120] = high_view[239:120] | (slot_data[240*k + 120 +: 120] & {120{high_upper_select[k]}});
    end
  end

  // A buffer word has every depth when no scanned byte of it is still in
  // the matcher. Bytes return in a fixed three cycles, so the matcher's
  // stage slots tell this without a known bit per lane.
  assign slot_complete = ~slot_pending;
  assign low_known     = ~low_known_entry_n  | (|(~low_known_select_n  & slot_complete));
  assign high_known    = ~high_known_entry_n | (|(~high_known_select_n & slot_complete));

  assign low_ready  = low_in_buffer  | (low_status == STATUS_READY);
  assign high_ready = high_in_buffer | (high_status == STATUS_READY);

  // Source group aligned to the front word, rotated by whole lanes. The skip
  // decision uses its own small registers for the rotate, not the rotate
  // select itself, to keep the select's fanout out of the loop.
  logic [464:0] window_lanes;
  logic [284:0] coarse;
  logic [239:0] group;
  logic         group_known;

  // a rotate of at most 15 lanes never reaches the top lane of the pair
  assign window_lanes = {high_view[224:0], low_view};

  // four lanes at a time, then single lanes, each with a one-hot select
  always_comb begin
    coarse = '0;
    group  = '0;
    for (int c = 0; c < 4; c++) begin
      coarse = coarse | (window_lanes[60*c +: 285] & {285{coarse_select[c]}});
    end
    for (int f = 0; f < 4; f++) begin
      group = group | (coarse[15*f +: 240] & {240{fine_select[f]}});
    end
  end

  assign group_known = low_known & (window_aligned | high_known);

  // byte under the cursor
  logic [3:0]  cursor_lane;
  logic        window_high;
  logic [7:0]  source_byte;
  logic        source_ready;

  assign cursor_lane  = window_tail ? rescan_lane : position[3:0];
  assign window_high  = (5'(window_tail ? rescan_lane : front_lane) >= window_split);
  always_comb begin
    source_byte = 8'd0;
    for (int k = 0; k < 16; k++) begin
      source_byte = source_byte | (group[15*k +: 8] & {8{cursor_lane == 4'(k)}});
    end
  end
  assign source_ready = window_high ? high_ready : low_ready;

  // ==========================================================================
  // Skip step
  // ==========================================================================

  logic [9:0]   step_span;
  logic         step_last;
  logic         step_cross;
  logic [4:0]   step_count;
  logic [3:0]   step_end_lane;
  logic [15:0]  step_lanes;
  logic [239:0] step_data;
  logic [5:0]   step_end_depth;

  assign step_span     = 10'(remaining) + 10'(position[3:0]);
  assign step_last     = (step_span <= 10'd16);
  assign step_cross    = (remaining[8:4] != 5'd0) | ((5'(remaining[3:0]) + 5'(front_lane)) >= 5'd16);
  assign step_count    = step_last ? remaining[4:0] : (5'd16 - 5'(position[3:0]));
  assign step_end_lane = step_last ? 4'(step_span - 10'd1) : 4'd15;
  assign step_lanes    = (16'hFFFF << position[3:0]) & (16'hFFFF >> (4'd15 - step_end_lane));

  // Each skipped byte keeps its source depth, limited to its offset in the
  // copy plus one, and its source flag.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [5:0] depth;
      logic [6:0] limit;
      depth = group[15*k + 8 +: 6];
      limit = 7'(report_limit) + 7'(4'(k) - position[3:0]);
      if (7'(depth) > limit) begin
        depth = limit[5:0];
      end
      step_data[15*k +: 15] = {group[15*k + 14], depth, group[15*k +: 8]};
    end
  end

  always_comb begin
    step_end_depth = 6'd0;
    for (int k = 0; k < 16; k++) begin
      step_end_depth = step_end_depth | (group[15*k + 8 +: 6] & {6{step_end_lane == 4'(k)}});
    end
  end

  // ==========================================================================
  // Production decisions
  // ==========================================================================

  logic scan_credit;
  logic cross_ok;
  logic at_lane_end;
  logic setup_early;
  logic want_skip;
  logic step_phase;
  logic step_ready;
  logic do_literal;
  logic do_head_scan;
  logic do_step;
  logic do_rescan;
  logic front_cross;
  logic [4:0] produce_count;
  logic drained;
  logic do_end;
  logic do_slow;
  logic [8:0] copied;
  logic [8:0] tail_reach;
  logic [5:0] tail_length;
  logic tail_empty;
  logic issue_restart;
  logic current_done;
  logic load;
  logic rescan_select;
  logic flag_trigger;
  logic check_hold;
  logic full_scan;
  logic full_start;
  logic restart_start;
  logic restart_done;
  logic window_match;

  // every scanned byte in flight may still need a queue entry
  assign scan_credit = (4'(event_count) + 4'(scan_pending)) <= 4'd7;
  assign cross_ok    = (unwritten <= 2'd1);
  assign at_lane_end = (front_lane == 4'hF);

  assign want_skip  = current_skippable & (root_known | head_seen) & (remaining >= SKIP_MIN);
  assign step_ready = low_ready & (window_aligned | high_ready) & group_known
                    & (~step_cross | cross_ok);

  assign do_literal   = current_valid & (phase == PHASE_LITERAL) & scan_credit
                      & (~at_lane_end | cross_ok);
  assign do_head_scan = current_valid & (phase == PHASE_HEAD) & ~want_skip & source_ready
                      & scan_credit & (~at_lane_end | cross_ok) & ~check_hold;
  assign step_phase   = ((phase == PHASE_HEAD) & want_skip) | (phase == PHASE_SKIP);
  assign do_step      = current_valid & step_phase & step_ready & ~check_hold & ~flag_trigger;
  assign do_rescan    = current_valid & (phase == PHASE_TAIL) & source_ready;

  assign front_cross   = ((do_literal | do_head_scan) & at_lane_end) | (do_step & step_cross);
  assign produce_count = do_step ? step_count : 5'(do_literal | do_head_scan);

  assign drained = ~matcher_busy & (event_count != 4'd8);
  assign do_end  = current_valid & (phase == PHASE_END) & drained;
  assign do_slow = current_valid & (phase == PHASE_SLOW) & drained;

  // Rescan length: the source depth at the front, never reaching before
  // the copy's first byte. The tail reaches back over the whole copy, a
  // restart only over the bytes copied so far.
  assign copied      = current_length - remaining;
  assign tail_reach  = restarting ? copied : current_length;
  assign tail_length = (tail_reach < 9'(tail_depth)) ? tail_reach[5:0] : tail_depth;
  assign tail_empty  = (tail_length == 6'd0);

  assign issue_restart = current_valid & ((phase == PHASE_TAIL_START) | do_end);

  always_comb begin
    case (phase)
      PHASE_LITERAL:    current_done = do_literal;
      PHASE_HEAD:       current_done = do_head_scan & (remaining == 9'd1);
      PHASE_TAIL_START: current_done = tail_empty & ~restarting;
      PHASE_TAIL:       current_done = do_rescan & (tail_left == 6'd1) & ~restarting;
      PHASE_END:        current_done = do_end;
      PHASE_SLOW:       current_done = do_slow;
      default:          current_done = 1'b0;
    endcase
  end

  // A body's last command leaves the stage empty for one cycle, so the next
  // body's first command always finds the body closed. A closed body thus
  // has an empty stage, and body_start needs only the registers, which keeps
  // the decision out of the wide reset of the counters.
  assign load       = (queue_count != 2'd0) & (~current_valid
                    | (current_done & (phase != PHASE_END) & (phase != PHASE_SLOW)));
  assign queue_pop  = load;
  assign body_start = (queue_count != 2'd0) & ~body_open;

  // ==========================================================================
  // Source flag check
  // ==========================================================================

  // Change 1 never skips a byte whose source byte carries a match flag, and
  // turns on the events of head bytes from the first such byte. The copy's
  // lanes of the front word are checked in a cycle that produces nothing,
  // and the result is registered, so the skip loop starts on flops alone.
  logic [15:0] low_flags;
  logic [15:0] high_flags;
  logic [30:0] window_flags;
  logic [18:0] coarse_flags;
  logic [15:0] ahead_flags;
  logic        low_settled;
  logic        high_settled;
  logic        check_valid;
  logic        check_flagged;
  logic [8:0]  next_remaining;
  logic [15:0] next_lanes;
  logic        step_check;
  logic        step_flagged;
  logic        load_check;
  logic        load_flagged;
  logic        check_request;
  logic        full_request;
  logic        group_clean;
  (* keep *) logic source_any_flag;

  // A word still arriving is taken from its bank's output, so the check is
  // done in the cycle of the read and the step keeps its two-cycle pace.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic low_bank_flag;
      logic high_bank_flag;
      low_bank_flag  = low_even ? history_bank0[15*k + 14] : history_bank1[15*k + 14];
      high_bank_flag = low_even ? history_bank1[15*k + 14] : history_bank0[15*k + 14];
      low_flags[k]   = low_entry & (low_arriving ? low_bank_flag : low_data[15*k + 14]);
      high_flags[k]  = high_entry & (high_arriving ? high_bank_flag : high_data[15*k + 14]);
      for (int n = 0; n < 3; n++) begin
        low_flags[k]  = low_flags[k] | (slot_data[240*n + 15*k + 14] & low_select[n]);
        high_flags[k] = high_flags[k] | (slot_data[240*n + 15*k + 14] & high_select[n]);
      end
    end
  end

  // same lane rotate as the source group
  assign window_flags = {high_flags[14:0], low_flags};

  always_comb begin
    coarse_flags = '0;
    ahead_flags  = '0;
    for (int c = 0; c < 4; c++) begin
      coarse_flags = coarse_flags | (window_flags[4*c +: 19] & {19{coarse_select[c]}});
    end
    for (int f = 0; f < 4; f++) begin
      ahead_flags = ahead_flags | (coarse_flags[f +: 16] & {16{fine_select[f]}});
    end
  end

  // A cycle without production leaves the front, the window and the slots
  // as they are, and a pending word is ready in the next cycle.
  assign low_settled   = low_known & ~low_waiting;
  assign high_settled  = high_known & ~high_waiting;
  assign check_valid   = current_valid & current_skippable & ((phase == PHASE_HEAD) | (phase == PHASE_SKIP))
                       & window_valid & ~window_tail & ~produce_valid
                       & low_settled & (window_aligned | high_settled);
  assign check_flagged = |(ahead_flags & step_lanes);

  // A step over an aligned window moves its high word into the group, and
  // a copy that reuses the window finds its group already in place, so both
  // are checked in that same cycle and the steps keep their pace.
  assign next_remaining = remaining - 9'(step_count);
  assign next_lanes     = (next_remaining >= 9'd16) ? 16'hFFFF : ~(16'hFFFF << next_remaining[3:0]);
  assign step_check     = do_step & step_cross & ~step_last & current_skippable & window_aligned
                        & high_entry & high_settled;
  assign step_flagged   = |(high_flags & next_lanes);
  assign load_check     = load & window_match & (head_kind == CMD_COPY) & head_skippable
                        & (head_length >= SKIP_MIN) & ~produce_valid
                        & low_settled & (window_aligned | high_settled);
  assign load_flagged   = |(ahead_flags & (16'hFFFF << position[3:0]));

  always_ff @(posedge clk) begin
    if (rst) begin
      source_any_flag <= 1'b0;
      group_clean     <= 1'b0;
    end else begin
      source_any_flag <= ((check_valid & check_flagged) | (step_check & step_flagged) | (load_check & load_flagged))
                       & ~flag_trigger;
      if (load) begin
        group_clean <= load_check & ~load_flagged;
      end else if (front_cross) begin
        group_clean <= step_check & ~step_flagged;
      end else if (check_valid && !check_flagged) begin
        group_clean <= 1'b1;
      end
    end
  end

  // A copy that is never skipped is scanned with its events on throughout.
  assign check_request = current_skippable & ~group_clean;
  assign full_request  = ~current_skippable;

  // ==========================================================================
  // History port
  // ==========================================================================

  logic         window_shift;
  logic         track_shift;
  logic         tail_shift;
  logic         new_high_bank;
  logic         need_request;
  logic         need_both;
  logic [7:0]   high_address;
  logic [7:0]   following_address;
  logic [7:0]   need_address;
  logic         step_read;
  logic         write_ready;
  logic         history_write;
  logic [239:0] write_lanes;
  (* keep *) logic [7:0] held_address;
  (* keep *) logic [7:0] moving_address;

  assign track_shift   = front_cross & window_valid & ~window_tail;
  assign tail_shift    = do_rescan & (rescan_lane == 4'hF);
  assign window_shift  = track_shift | tail_shift;
  assign new_high_bank = window_tail ? (low_delta >= 3'd5) : (low_delta >= 3'd4);

  assign high_address      = 8'((low_word + 9'd1) >> 1);
  assign following_address = 8'((low_word + 9'd2) >> 1);

  // reads back to a word where a copy or a rescan starts
  assign need_request = (low_status == STATUS_NEED) | (high_status == STATUS_NEED);
  assign need_both    = (low_status == STATUS_NEED) & (high_status == STATUS_NEED) & ~low_word[0];
  assign need_address = (low_status == STATUS_NEED) ? low_word[8:1] : high_address;

  // Change 1 moves change_enable from its tie-low cell to a tie-high cell.
  // The flagged check then reaches the address as a rescan request through
  // the kept gate, and no other change 1 net enters the skip loop.
  (* keep *)
  gusto_skip_select u_skip_select (
    .rescan_request (need_request),
    .flag_request   (source_any_flag),
    .check_request  (check_request),
    .full_request   (full_request),
    .change_enable  (1'b0),
    .rescan_select  (rescan_select),
    .flag_trigger   (flag_trigger),
    .check_hold     (check_hold),
    .full_scan      (full_scan)
  );

  // The next word of the copy is read in the cycle that the window moves
  // on. This copy of the window shift is built from the registers again and
  // kept, so the skip loop does not pass through the high-fanout produce and
  // step nets. It equals window_shift & new_high_bank.
  (* keep *) logic shift_read;

  assign shift_read = new_high_bank & current_valid
                    & ((window_valid & ~window_tail & cross_ok
                        & ((at_lane_end & scan_credit & (phase == PHASE_LITERAL))
                         | (at_lane_end & scan_credit & (phase == PHASE_HEAD) & ~want_skip & source_ready)
                         | (step_cross & step_phase & low_ready & (window_aligned | high_ready) & group_known)))
                     | ((phase == PHASE_TAIL) & source_ready & (rescan_lane == 4'hF)));

  assign step_read = shift_read & ~rescan_select;

  always_comb begin
    write_lanes = 240'd0;
    for (int k = 0; k < 3; k++) begin
      write_lanes = write_lanes | (slot_data[240*k +: 240] & {240{write_slot == 2'(k)}});
    end
  end

  assign write_ready = (unwritten != 2'd0) & slot_complete[write_slot];

  // Both address choices are formed ahead of the late shift select and
  // kept, so that the select stays on the last gate before the macros.
  assign held_address   = rescan_select ? need_address : write_word[8:1];
  assign moving_address = rescan_select ? need_address : following_address;

  assign history_read          = rescan_select | shift_read;
  assign history_write_request = write_ready;
  assign history_write         = write_ready & ~history_read;
  assign history_write_bank    = write_word[0];
  assign history_address       = shift_read ? moving_address : held_address;

  always_comb begin
    logic any_flag;
    any_flag = 1'b0;
    for (int k = 0; k < 16; k++) begin
      any_flag = any_flag | write_lanes[15*k + 14];
    end
    history_write_data = {15'd0, any_flag, write_lanes};
  end

  // ==========================================================================
  // Outputs to the buffer and the matcher
  // ==========================================================================

  logic [7:0] produce_byte;

  // Lanes and data are chosen by the phase, which is known early. Only
  // produce_valid waits for the decision.
  assign produce_byte  = (phase == PHASE_LITERAL) ? current_byte : source_byte;
  assign produce_valid = do_literal | do_head_scan | do_step;
  assign produce_slot  = front_slot;
  assign produce_lanes = step_phase ? step_lanes : (16'd1 << position[3:0]);
  assign produce_data  = step_phase ? step_data : {16{7'd0, produce_byte}};

  assign scan_valid    = do_literal | do_head_scan | do_rescan | issue_restart;
  assign scan_kind     = issue_restart ? KIND_RESTART : (do_rescan ? KIND_RESCAN : KIND_SCAN);
  assign scan_byte     = produce_byte;
  assign scan_position = position;
  assign scan_literal  = do_literal | (do_head_scan & full_scan);
  assign scan_limit    = report_limit;
  assign scan_slot     = front_slot;
  assign scan_tag      = copy_tag;

  assign slow_valid  = do_slow;
  assign slow_reason = current_reason;
  assign end_valid   = do_end;

  assign bytes_count   = position;
  assign scanned_count = scanned;
  assign skipped_count = skipped;
  assign copy_active   = current_valid & (phase != PHASE_LITERAL) & (phase != PHASE_END)
                       & (phase != PHASE_SLOW);

  // ==========================================================================
  // Command stage
  // ==========================================================================

  assign window_match = body_open & window_valid & ~window_tail & (window_key == head_key);

  // A flagged word ends skipping. In the head the scan goes on from its
  // running state. After a step the state is restored by a rescan from the
  // root, and the window is then set up again at the front.
  assign full_start    = current_valid & (phase == PHASE_HEAD) & flag_trigger;
  assign restart_start = current_valid & (phase == PHASE_SKIP) & flag_trigger;
  assign restart_done  = current_valid & restarting
                       & (((phase == PHASE_TAIL_START) & tail_empty)
                        | ((phase == PHASE_TAIL) & do_rescan & (tail_left == 6'd1)));

  assign head_skippable = (head_key[13:4] >= 10'd2) | (head_key == {10'd1, 4'd0});

  // The window is set up for a waiting copy while literals run, except in a
  // cycle that may cross a word, because the setup takes the current front.
  assign setup_early = body_open & (~current_valid | (phase == PHASE_LITERAL))
                     & (queue_count != 2'd0) & (head_kind == CMD_COPY) & ~window_match
                     & ~at_lane_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      phase         <= PHASE_LITERAL;
      body_open     <= 1'b0;
      root_known    <= 1'b1;
      copy_tag      <= 2'd0;
      head_seen     <= 1'b0;
      restarting    <= 1'b0;
    end else begin
      // command load
      if (load) begin
        current_valid <= 1'b1;
        case (head_kind)
          CMD_LITERAL: phase <= PHASE_LITERAL;
          CMD_COPY:    phase <= (window_match | setup_early) ? PHASE_HEAD : PHASE_SETUP;
          CMD_END:     phase <= PHASE_END;
          default:     phase <= PHASE_SLOW;
        endcase
        if (head_kind == CMD_COPY) begin
          copy_tag <= copy_tag + 2'd1;
        end
      end else if (current_done) begin
        current_valid <= 1'b0;
      end else if (current_valid) begin
        case (phase)
          PHASE_SETUP:      phase <= PHASE_HEAD;
          PHASE_HEAD:       if (do_step) phase <= step_last ? PHASE_TAIL_START : PHASE_SKIP;
          PHASE_SKIP:       if ((do_step && step_last) || restart_start) phase <= PHASE_TAIL_START;
          PHASE_TAIL_START: phase <= restart_done ? PHASE_SETUP : PHASE_TAIL;
          PHASE_TAIL:       if (restart_done) phase <= PHASE_SETUP;
          default:          ;
        endcase
      end

      // body open from its first command to its end
      if (body_start) begin
        body_open <= 1'b1;
      end else if (do_end) begin
        body_open <= 1'b0;
      end

      // automaton known to be at the root
      if (body_start || do_end || (current_valid && phase == PHASE_TAIL_START && tail_empty)) begin
        root_known <= 1'b1;
      end else if (do_literal || do_head_scan || do_rescan || (current_valid && phase == PHASE_TAIL_START)) begin
        root_known <= 1'b0;
      end

      // head scan of the current copy has reached bytes of the copy alone
      if (load) begin
        head_seen <= 1'b0;
      end else if (head_done && head_done_tag == copy_tag) begin
        head_seen <= 1'b1;
      end

      // rescan ahead of a flagged word
      if (load || restart_done) begin
        restarting <= 1'b0;
      end else if (restart_start) begin
        restarting <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      current_fields    <= head_fields;
      current_skippable <= head_skippable & (head_length >= SKIP_MIN);
      remaining         <= head_length;
      report_limit      <= 6'd1;
    end else begin
      if (full_start || restart_start) begin
        current_skippable <= 1'b0;
      end
      if (do_head_scan) begin
        remaining    <= remaining - 9'd1;
        report_limit <= (report_limit == 6'd63) ? 6'd63 : report_limit + 6'd1;
      end else if (do_step) begin
        remaining    <= remaining - 9'(step_count);
        report_limit <= (7'(report_limit) + 7'(step_count) >= 7'd63) ? 6'd63
                      : report_limit + 6'(step_count);
      end
    end

    // source depth of the byte ahead of the front
    if (do_step) begin
      tail_depth <= step_end_depth;
    end

    if (current_valid && phase == PHASE_TAIL_START) begin
      rescan_lane <= position[3:0] - tail_length[3:0];
      tail_left   <= tail_length;
    end else if (do_rescan) begin
      rescan_lane <= rescan_lane + 4'd1;
      tail_left   <= tail_left - 6'd1;
    end
  end

  // ==========================================================================
  // Front, history writes and counters
  // ==========================================================================

  // The front moves by at most 16 bytes, so the upper bits take a prepared
  // increment selected by the carry of the lane sum.
  logic [4:0]  front_sum;
  logic        front_carry;
  (* keep *) logic [21:0] front_upper_next;

  assign front_sum        = 5'(position[3:0]) + produce_count;
  assign front_carry      = front_sum[4];
  assign front_upper_next = position[25:4] + 22'd1;

  // The decisions of the skip loop read the front lane from their own copy,
  // apart from the wide lane logic of the data path. The copy is held
  // inverted because synthesis merges flops with equal inputs.
  assign front_lane = ~front_lane_n;

  always_ff @(posedge clk) begin
    if (rst || body_start) begin
      front_lane_n <= 4'hF;
    end else begin
      front_lane_n <= ~front_sum[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position   <= 26'd0;
      front_slot <= 2'd0;
      unwritten  <= 2'd0;
      write_word <= 9'd0;
      write_slot <= 2'd0;
      scanned    <= 26'd0;
      skipped    <= 26'd0;
    end else if (body_start) begin
      position   <= 26'd0;
      front_slot <= 2'd0;
      unwritten  <= 2'd0;
      write_word <= 9'd0;
      write_slot <= 2'd0;
      scanned    <= 26'd0;
      skipped    <= 26'd0;
    end else begin
      position <= {front_carry ? front_upper_next : position[25:4], front_sum[3:0]};
      front_slot <= front_slot_next;
      unwritten <= unwritten + 2'(front_cross) - 2'(history_write);
      if (history_write) begin
        write_word <= write_word + 9'd1;
        write_slot <= slot_next(write_slot);
      end
      if (do_literal || do_head_scan || do_rescan) begin
        scanned <= scanned + 26'd1;
      end
      if (do_step) begin
        skipped <= skipped + 26'(step_count);
      end
    end
  end

  // ==========================================================================
  // Source window
  // ==========================================================================

  logic         setup_copy;
  logic         setup_window;
  logic [13:0]  setup_key;
  logic [3:0]   setup_rotate;
  logic [9:0]   setup_words;
  logic         setup_tail;
  logic [2:0]   copy_delta;
  logic [2:0]   tail_delta;
  logic [8:0]   tail_word;
  logic         evict_copy;
  logic         low_take_bank;
  logic         low_take_odd;
  logic         low_take_view;
  logic         high_take_bank;

  assign setup_copy     = current_valid & (phase == PHASE_SETUP);
  assign setup_window   = setup_copy | setup_early;
  assign setup_key    = setup_copy ? current_key : head_key;
  assign setup_rotate = 4'(5'd16 - 5'(setup_key[3:0]));
  assign setup_words  = setup_key[13:4];
  assign setup_tail = current_valid & (phase == PHASE_TAIL_START) & ~tail_empty;
  assign copy_delta = (setup_words > 10'd7) ? 3'd7 : setup_words[2:0];
  assign tail_delta = 3'((7'(tail_length) + 7'd15 - 7'(position[3:0])) >> 4);
  assign tail_word  = 9'((position[12:0] - 13'(tail_length)) >> 4);

  // The word leaving the buffer moves into the window's low entry when the
  // window still takes it from the buffer.
  assign evict_copy = track_shift & (low_delta == 3'd3) & (high_status == STATUS_BUFFER);

  // Read data arrives one cycle after its address. At a shift the low entry
  // takes over the high word, from its bank if that read is arriving, else
  // from the high view, which also holds the word leaving the buffer.
  assign low_take_bank  = window_shift ? (high_status == STATUS_PENDING) : (low_status == STATUS_PENDING);
  assign low_take_odd   = low_word[0] ^ window_shift;
  assign low_take_view  = window_shift & (high_status != STATUS_PENDING);
  assign high_take_bank = (high_status == STATUS_PENDING);

  always_ff @(posedge clk) begin
    if (low_take_bank) begin
      low_data <= low_take_odd ? history_bank1 : history_bank0;
    end else if (low_take_view) begin
      low_data <= high_view;
    end
    if (high_take_bank) begin
      high_data <= low_word[0] ? history_bank0 : history_bank1;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0]   low_status_next;
    logic [1:0]   high_status_next;

    low_status_next  = low_status;
    high_status_next = high_status;

    if (low_status == STATUS_PENDING) begin
      low_status_next = STATUS_READY;
    end
    if (high_status == STATUS_PENDING) begin
      high_status_next = STATUS_READY;
    end

    if (rescan_select) begin
      if (low_status == STATUS_NEED) begin
        low_status_next = STATUS_PENDING;
        if (need_both) begin
          high_status_next = STATUS_PENDING;
        end
      end else if (high_status == STATUS_NEED) begin
        high_status_next = STATUS_PENDING;
      end
    end

    if (window_shift) begin
      low_status_next = high_status_next;
      if (evict_copy) begin
        low_status_next = STATUS_READY;
      end
      high_status_next = !new_high_bank ? STATUS_BUFFER
                       : step_read      ? STATUS_PENDING
                       :                  STATUS_NEED;
    end

    if (setup_window) begin
      low_status_next  = (copy_delta <= 3'd2) ? STATUS_BUFFER : STATUS_NEED;
      high_status_next = (copy_delta <= 3'd3) ? STATUS_BUFFER : STATUS_NEED;
    end else if (setup_tail) begin
      low_status_next  = (tail_delta <= 3'd2) ? STATUS_BUFFER : STATUS_NEED;
      high_status_next = (tail_delta <= 3'd3) ? STATUS_BUFFER : STATUS_NEED;
    end

    if (rst || body_start || (do_rescan && tail_left == 6'd1)) begin
      low_status_next  = STATUS_READY;
      high_status_next = STATUS_READY;
    end

    low_status    <= low_status_next;
    high_status   <= high_status_next;
    low_arriving  <= (low_status_next == STATUS_PENDING);
    high_arriving <= (high_status_next == STATUS_PENDING);
    low_waiting   <= (low_status_next == STATUS_NEED);
    high_waiting  <= (high_status_next == STATUS_NEED);
  end

  always_ff @(posedge clk) begin
    if (rst || body_start) begin
      window_valid <= 1'b0;
      window_tail  <= 1'b0;
    end else if (setup_window) begin
      window_valid <= 1'b1;
      window_tail  <= 1'b0;
    end else if (setup_tail) begin
      window_valid <= 1'b1;
      window_tail  <= 1'b1;
    end else if (do_rescan && tail_left == 6'd1) begin
      window_valid <= 1'b0;
      window_tail  <= 1'b0;
    end
  end

  // slot selects follow the front slot and the window's distance to it
  always_comb begin
    if (body_start) begin
      front_slot_next = 2'd0;
    end else if (front_cross) begin
      front_slot_next = slot_next(front_slot);
    end else begin
      front_slot_next = front_slot;
    end
    if (setup_window) begin
      low_delta_next = copy_delta;
    end else if (setup_tail) begin
      low_delta_next = tail_delta;
    end else if (window_shift && window_tail) begin
      low_delta_next = low_delta - 3'd1;
    end else begin
      low_delta_next = low_delta;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      low_select_next[k]  = (low_delta_next <= 3'd2)
                          & (slot_back(front_slot_next, low_delta_next[1:0]) == 2'(k));
      high_select_next[k] = (low_delta_next == 3'd0) ? (slot_back(front_slot_next, 2'd2) == 2'(k))
                          : (low_delta_next <= 3'd3)
                          & (slot_back(front_slot_next, 2'(low_delta_next - 3'd1)) == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_delta           <= 3'd7;
      low_select          <= 3'd0;
      high_select         <= 3'd0;
      low_entry           <= 1'b1;
      high_entry          <= 1'b1;
      low_known_select_n  <= 3'b111;
      high_known_select_n <= 3'b111;
      low_known_entry_n   <= 1'b0;
      high_known_entry_n  <= 1'b0;
    end else begin
      low_delta           <= low_delta_next;
      low_select          <= low_select_next;
      high_select         <= high_select_next;
      low_entry           <= (low_delta_next > 3'd2);
      high_entry          <= (low_delta_next > 3'd3);
      low_known_select_n  <= ~low_select_next;
      high_known_select_n <= ~high_select_next;
      low_known_entry_n   <= (low_delta_next <= 3'd2);
      high_known_entry_n  <= (low_delta_next <= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    low_upper_select  <= low_select_next;
    high_upper_select <= high_select_next;
    low_upper_entry   <= (low_delta_next > 3'd2);
    high_upper_entry  <= (low_delta_next > 3'd3);
  end

  always_ff @(posedge clk) begin
    if (setup_window) begin
      window_key      <= setup_key;
      coarse_select   <= 4'b0001 << setup_rotate[3:2];
      fine_select     <= 4'b0001 << setup_rotate[1:0];
      window_aligned  <= (setup_key[3:0] == 4'd0);
      window_split    <= (setup_key[3:0] == 4'd0) ? 5'd16 : 5'(setup_key[3:0]);
      low_word        <= position[12:4] - setup_words[8:0];
      low_even        <= ~(position[4] ^ setup_words[0]);
    end else if (setup_tail) begin
      coarse_select   <= 4'b0001;
      fine_select     <= 4'b0001;
      window_aligned  <= 1'b1;
      window_split    <= 5'd16;
      low_word        <= tail_word;
      low_even        <= ~tail_word[0];
    end else if (window_shift) begin
      low_word        <= low_word + 9'd1;
      low_even        <= ~low_even;
    end
  end

endmodule
