// ============================================================================
// gusto_event_checker.sv
// Event compare, credit return and ingress monitor
// ============================================================================

module gusto_event_checker #(
  parameter int MAX_EVENTS = 65536
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ev_valid,
  input  logic [63:0]  ev_data,
  output logic         ev_credit,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [17:0]  s_axis_tuser,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  input  logic         ahb_hreadyout,
  input  logic         ahb_hresp,
  input  logic [31:0]  ahb_hrdata
);

  localparam logic [3:0] TYPE_MATCH     = 4'h1;
  localparam logic [3:0] TYPE_SLOW_PATH = 4'h2;
  localparam logic [3:0] TYPE_BODY_END  = 4'h3;
  localparam logic [3:0] REASON_NO_ENGINE = 4'd7;
  localparam int         CREDIT_COUNT_EDGE = 3;
  localparam int         FIRST_READY_EDGE  = 5;
  localparam logic [15:0] ADDR_ENABLE      = 16'h0100;
  localparam int         DISPATCHER        = 3;
  localparam int         MAX_COUNT_BODIES  = 256;

  // credit patterns
  localparam int PATTERN_ALWAYS   = 0;
  localparam int PATTERN_EAGER    = 1;
  localparam int PATTERN_TRICKLE  = 2;
  localparam int PATTERN_BURST    = 3;
  localparam int PATTERN_WITHHELD = 4;
  localparam int PATTERN_MIXED    = 5;
  localparam int PATTERN_OFF      = 6;

  // ==========================================================================
  // State
  // ==========================================================================

  int          num_engines     = 3;
  int          credit_threshold = 2;
  string       events_file     = "events.hex";
  int          core_edge_count = 0;
  logic        reset_acted     = 1'b0;
  longint      cycle           = 0;
  longint      last_activity   = 0;

  // credits and events since the last core reset
  int          credits_counted = 0;
  int          credit_history [3];
  int          events_seen     = 0;
  int          no_engine_seen  = 0;
  int          body_ends_seen  = 0;
  int          engine_bodies  [4];
  int          engine_slow    [4];
  logic [25:0] engine_bytes   [4];
  int          beats_seen      = 0;
  int          dropped_model   = 0;
  logic        starts_dropped  = 1'b1;

  // expected events per flow, engine field cleared
  logic [63:0] case_events [MAX_EVENTS];
  int          num_case_events = 0;
  logic [63:0] expected [int][$];
  int          pending = 0;
  logic        compare_events = 1'b1;
  int          body_engine [int];
  int          last_engine [int];

  // flows whose start may be dropped instead, and what became of them
  logic        drop_allowed [int];
  logic        was_dropped  [int];

  // A reset asserted between two edges takes the ports at the next edge, so
  // the event in the output register may still be taken there. It is judged
  // against the expectations and credits of before the reset.
  logic        reset_edge_pending = 1'b0;
  logic [63:0] late_expected [int][$];
  logic        late_drop_allowed [int];
  int          late_usable      = 0;
  int          late_events_seen = 0;

  // open flows as the dispatcher must see them, from the accepted beats
  logic        model_open [int];
  int          model_open_count = 0;

  // figure bodies, per flow in start order
  logic [55:0] case_bodies [$];
  logic [39:0] body_plan [int][$];
  longint      body_start [int][$];
  logic [39:0] body_info [int][$];
  longint      figure_bytes  [8];
  longint      figure_cycles [8];
  logic        figure_seen   [8];

  // credit pattern
  int          pattern        = PATTERN_EAGER;
  int          active_pattern = PATTERN_EAGER;
  int          window         = 8;
  int          trickle_period = 4;
  int          burst_on       = 6;
  int          burst_off      = 20;
  int          withhold_min   = 500;
  int          withhold_max   = 3000;
  int          phase_left     = 0;
  int          phase_count    = 0;
  int          saved_pattern  = PATTERN_EAGER;
  int          saved_window   = 8;
  logic [31:0] random_state   = 32'h0BAD_5EED;

  // dispatch replay
  localparam int OUTCOME_WAIT = 4;
  localparam int STATE_FREE   = 0;
  localparam int STATE_DRAIN  = 1;
  localparam int STATE_OPEN   = 2;

  typedef struct {
    longint      stamp;
    logic [15:0] flow;
    logic        start;
    logic        last;
  } beat_record_t;

  typedef struct {
    longint      first;
    longint      last;
    logic [31:0] value;
    logic        closed;
  } enable_change_t;

  beat_record_t replay_beats [$];
  logic         replay_open    [4];
  logic         replay_busy    [4];
  logic [15:0]  replay_flow    [4];
  int           replay_ordinal [4];
  int           replay_taken   [4];
  longint       end_stamps     [4][$];
  longint       replay_point   = 0;
  int           observed  [int][$];
  int           predicted [int][$];
  logic         in_body   [int];
  int           engine_checks  = 0;
  int           choice_checks  = 0;

  // ENABLE as written and read on the bus
  logic [31:0]    enable_base = '0;
  enable_change_t enable_changes [$];
  logic           bus_pending = 1'b0;
  logic           bus_write   = 1'b0;
  logic [15:0]    bus_address = '0;
  logic [2:0]     bus_size    = '0;
  logic           bus_sampled = 1'b0;
  logic           bus_crossed = 1'b0;

  // engine counts of the scan case
  logic [175:0] count_words [MAX_COUNT_BODIES];
  int           num_counts = 0;

  initial begin
    ev_credit = 1'b0;
    replay_clear();
    for (int index = 0; index < 4; index++) begin
      engine_bodies[index] = 0;
      engine_slow[index]   = 0;
      engine_bytes[index]  = '0;
    end
    for (int index = 0; index < 3; index++) begin
      credit_history[index] = 0;
    end
    for (int index = 0; index < 8; index++) begin
      figure_bytes[index]  = 0;
      figure_cycles[index] = 0;
      figure_seen[index]   = 1'b0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: events: %s (time %0t, core edge %0d, cycle %0d)", message, $realtime, core_edge_count, cycle);
    $fatal(1, "stopped on the failure above");
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic string describe(input logic [63:0] event_word);
    string kind;
    case (event_word[63:60])
      TYPE_MATCH:     kind = $sformatf("MATCH id=0x%04h", event_word[41:26]);
      TYPE_SLOW_PATH: kind = $sformatf("SLOW_PATH reason=%0d", event_word[41:38]);
      TYPE_BODY_END:  kind = $sformatf("BODY_END matches=%0d", event_word[41:26]);
      default:        kind = $sformatf("type %0d", event_word[63:60]);
    endcase
    return $sformatf("%016h (%s engine=%0d flow=0x%04h offset=%0d)", event_word, kind, event_word[59:58],
                     event_word[57:42], event_word[25:0]);
  endfunction

  // ==========================================================================
  // Expected events and case bodies
  // ==========================================================================

  task automatic load(input string folder, input int count, input logic [55:0] bodies [$]);
    if (count < 0 || count > MAX_EVENTS) begin
      fail($sformatf("%s holds %0d events, the bench takes at most %0d", folder, count, MAX_EVENTS));
    end
    for (int index = 0; index < MAX_EVENTS; index++) begin
      case_events[index] = '1;
    end
    if (count > 0) begin
      $readmemh({folder, "/", events_file}, case_events, 0, count - 1);
    end
    for (int index = 0; index < count; index++) begin
      if (case_events[index] == '1 || case_events[index][59:58] != 2'd0) begin
        fail($sformatf("%s/%s line %0d is short or malformed", folder, events_file, index));
      end
    end
    num_case_events = count;
    case_bodies     = bodies;
  endtask

  task automatic expect_event(input logic [63:0] event_word);
    logic [15:0] flow;
    flow = event_word[57:42];
    event_word[59:58] = 2'd0;
    expected[flow].push_back(event_word);
    pending++;
  endtask

  // The body's events, or a NO_ENGINE event in their place when its start
  // meets a cleared ENABLE.
  task automatic expect_or_drop(input logic [15:0] flow, input logic [63:0] events [$]);
    foreach (events[index]) begin
      expect_event(events[index]);
    end
    drop_allowed[flow] = 1'b1;
    was_dropped.delete(flow);
  endtask

  task automatic expect_body(input logic [15:0] flow, input logic [7:0] tag, input logic [31:0] bytes);
    body_plan[flow].push_back({tag, bytes});
  endtask

  // Arms the whole case once more: every expected event and every body.
  task automatic arm_case();
    for (int index = 0; index < num_case_events; index++) begin
      expect_event(case_events[index]);
    end
    foreach (case_bodies[index]) begin
      expect_body(case_bodies[index][55:40], case_bodies[index][39:32], case_bodies[index][31:0]);
    end
  endtask

  // A core reset drops every event in flight, so nothing more is expected of
  // the bodies that were open.
  task automatic forget_all(output int dropped);
    if (!core_rst_n) begin
      keep_late();
    end
    dropped = pending;
    expected.delete();
    body_plan.delete();
    body_start.delete();
    body_info.delete();
    body_engine.delete();
    pending = 0;
    drop_allowed.delete();
  endtask

  // the first caller after an assertion keeps what was expected
  task automatic keep_late();
    if (late_expected.size() == 0 && late_drop_allowed.size() == 0) begin
      late_expected     = expected;
      late_drop_allowed = drop_allowed;
    end
  endtask

  task automatic check_late_event(input logic [63:0] event_word);
    logic [15:0] flow;
    logic [63:0] masked;
    logic        no_engine;
    flow      = event_word[57:42];
    masked    = event_word;
    masked[59:58] = 2'd0;
    no_engine = event_word[63:60] == TYPE_SLOW_PATH && event_word[41:38] == REASON_NO_ENGINE;
    assert (late_events_seen + 1 <= late_usable - (credit_threshold - 1))
    else fail($sformatf("event at the first core edge of a reset sent with %0d credits counted, %0d events before it, threshold %0d",
                        late_usable, late_events_seen, credit_threshold));
    if (no_engine ? int'(event_word[59:58]) != DISPATCHER : int'(event_word[59:58]) >= num_engines) begin
      fail($sformatf("event with engine field %0d: %s", int'(event_word[59:58]), describe(event_word)));
    end
    if (compare_events) begin
      if (no_engine && late_drop_allowed.exists(flow)) begin
        return;
      end
      if (!late_expected.exists(flow) || late_expected[flow].size() == 0) begin
        fail($sformatf("unexpected event at the first core edge of a reset %s", describe(event_word)));
      end
      if (masked !== late_expected[flow][0]) begin
        $display("  received %s", describe(event_word));
        $display("  expected %s", describe(late_expected[flow][0]));
        fail($sformatf("event mismatch on flow 0x%04h at the first core edge of a reset", flow));
      end
    end
  endtask

  function automatic int pending_for(input logic [15:0] flow);
    return expected.exists(flow) ? expected[flow].size() : 0;
  endfunction

  task automatic report_pending();
    int shown;
    shown = 0;
    foreach (expected[flow]) begin
      if (expected[flow].size() > 0 && shown < 8) begin
        $display("  missing for flow 0x%04h: %0d events, next %s", flow[15:0], expected[flow].size(),
                 describe(expected[flow][0]));
        shown++;
      end
    end
  endtask

  // Waits until every expected event has arrived. A stretch of quiet_limit
  // cycles with no event and no accepted beat while events are owed fails.
  task automatic wait_all(input int quiet_limit);
    while (pending > 0) begin
      @(posedge core_clk);
      if (cycle - last_activity > quiet_limit) begin
        report_pending();
        fail($sformatf("%0d expected events did not arrive within %0d quiet cycles", pending, quiet_limit));
      end
    end
  endtask

  // ==========================================================================
  // Counting edges, credits and events
  // ==========================================================================

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_edge_count <= 0;
    end else begin
      core_edge_count <= core_edge_count + 1;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic clear_counts();
    credits_counted  = 0;
    events_seen      = 0;
    no_engine_seen   = 0;
    body_ends_seen   = 0;
    beats_seen       = 0;
    dropped_model    = 0;
    model_open.delete();
    model_open_count = 0;
    starts_dropped   = 1'b1;
    last_engine.delete();
    for (int index = 0; index < 3; index++) begin
      credit_history[index] = 0;
    end
    for (int index = 0; index < 4; index++) begin
      engine_bodies[index] = 0;
      engine_slow[index]   = 0;
      engine_bytes[index]  = '0;
    end
  endtask

  // every counter of the design restarts at a core reset
  always @(negedge core_rst_n) begin
    reset_edge_pending = 1'b1;
    late_usable        = credit_history[2];
    late_events_seen   = events_seen;
    keep_late();
    clear_counts();
    replay_clear();
    enable_reset();
  end

  // A credit at core edge n is registered at n and counted at n+1, so the
  // earliest grant it allows loads the port register at n+2, and that event
  // is seen here at n+3. An event seen at edge m may therefore use only the
  // credits counted up to edge m-3, less the threshold's reserve.
  always @(posedge core_clk) begin
    int edge_number;
    int usable;
    edge_number = core_rst_n ? core_edge_count + 1 : 0;
    usable      = credit_history[2];

    // Nothing leaves or enters while the core domain is in reset. Outputs
    // are judged from the second edge of the first reset on, so that a
    // synchronous reset has acted on a random start, and from the second
    // edge of each later reset, since the ports may take a reset at the
    // first edge after its assertion.
    if (reset_acted && edge_number < FIRST_READY_EDGE && !reset_edge_pending) begin
      assert (!s_axis_tready)
      else fail($sformatf("s_axis_tready high at core edge %0d (reset asserted=%0b)", edge_number, !core_rst_n));
    end
    if (reset_acted && !core_rst_n && !reset_edge_pending) begin
      assert (!ev_valid) else fail("ev_valid high while core_rst_n is asserted");
    end
    if (!core_rst_n) begin
      reset_acted <= 1'b1;
    end

    if (core_rst_n && edge_number >= CREDIT_COUNT_EDGE && ev_credit) begin
      credits_counted++;
    end

    if (reset_acted && ev_valid && reset_edge_pending && !core_rst_n) begin
      last_activity = cycle;
      check_late_event(ev_data);
    end else if (reset_acted && ev_valid) begin
      events_seen++;
      last_activity = cycle;
      assert (events_seen <= usable - (credit_threshold - 1))
      else fail($sformatf("event %0d sent with %0d credits counted by core edge %0d, threshold %0d", events_seen,
                          usable, edge_number - 3, credit_threshold));
      check_event(ev_data);
    end
    credit_history[2] = credit_history[1];
    credit_history[1] = credit_history[0];
    credit_history[0] = credits_counted;

    if (reset_acted && s_axis_tvalid && s_axis_tready && !(reset_edge_pending && !core_rst_n)) begin
      last_activity = cycle;
      beat_taken(s_axis_tuser);
    end
    if (!core_rst_n) begin
      reset_edge_pending = 1'b0;
    end
    late_expected.delete();
    late_drop_allowed.delete();
    replay_run();

    drive_credit();
  end

  task automatic check_event(input logic [63:0] event_word);
    logic [15:0] flow;
    logic [63:0] masked;
    logic [63:0] wanted;
    int          engine;
    logic        no_engine;
    flow      = event_word[57:42];
    engine    = int'(event_word[59:58]);
    masked    = event_word;
    masked[59:58] = 2'd0;
    no_engine = event_word[63:60] == TYPE_SLOW_PATH && event_word[41:38] == REASON_NO_ENGINE;

    if (no_engine) begin
      if (engine != 3) begin
        fail($sformatf("NO_ENGINE event with engine field %0d: %s", engine, describe(event_word)));
      end
    end else if (engine >= num_engines) begin
      fail($sformatf("event with engine field %0d: %s", engine, describe(event_word)));
    end

    if (drop_allowed.exists(flow)) begin
      drop_allowed.delete(flow);
      was_dropped[flow] = no_engine;
      if (no_engine) begin
        pending -= pending_for(flow);
        expected.delete(flow);
        expected[flow].push_back(masked);
        pending++;
      end
    end

    if (compare_events) begin
      if (pending_for(flow) == 0) begin
        fail($sformatf("unexpected event %s", describe(event_word)));
      end
      wanted = expected[flow].pop_front();
      pending--;
      if (masked !== wanted) begin
        $display("  received %s", describe(event_word));
        $display("  expected %s", describe(wanted));
        fail($sformatf("event mismatch on flow 0x%04h", flow));
      end
    end

    if (no_engine || !in_body.exists(flow)) begin
      engine_seen(flow, engine);
    end
    if (!no_engine) begin
      in_body[flow] = 1'b1;
    end
    if (event_word[63:60] == TYPE_BODY_END) begin
      in_body.delete(flow);
      end_stamps[engine].push_back(cycle);
    end

    // one body, one engine
    if (!no_engine) begin
      if (body_engine.exists(flow) && body_engine[flow] != engine) begin
        fail($sformatf("body of flow 0x%04h moved from engine %0d to %0d: %s", flow, body_engine[flow], engine,
                       describe(event_word)));
      end
      body_engine[flow] = engine;
      last_engine[flow] = engine;
    end

    if (no_engine) begin
      no_engine_seen++;
      body_closed(flow, 1'b0, 0);
    end else if (event_word[63:60] == TYPE_SLOW_PATH) begin
      engine_slow[engine]++;
    end else if (event_word[63:60] == TYPE_BODY_END) begin
      body_ends_seen++;
      engine_bodies[engine]++;
      engine_bytes[engine] = event_word[25:0];
      body_engine.delete(flow);
      body_closed(flow, 1'b1, event_word[25:0]);
    end
  endtask

  // ==========================================================================
  // Ingress monitor
  // ==========================================================================

  // With every engine enabled, a start is dropped only while num_engines
  // other bodies are open, and a beat of a flow with no open body is counted.
  task automatic beat_taken(input logic [17:0] user);
    logic [15:0] flow;
    logic        start;
    logic        last;
    logic        is_open;
    flow    = user[15:0];
    start   = user[16];
    last    = user[17];
    is_open = model_open.exists(flow);
    beats_seen++;
    replay_beats.push_back('{cycle, flow, start, last});
    if (start) begin
      body_opened(flow);
      if (!is_open && model_open_count < num_engines && !last && !starts_dropped) begin
        model_open[flow] = 1'b1;
        model_open_count++;
      end else if (is_open && last) begin
        model_open.delete(flow);
        model_open_count--;
      end
    end else if (is_open) begin
      if (last) begin
        model_open.delete(flow);
        model_open_count--;
      end
    end else begin
      dropped_model++;
    end
  endtask

  task automatic body_opened(input logic [15:0] flow);
    logic [39:0] plan;
    plan = '0;
    if (body_plan.exists(flow) && body_plan[flow].size() > 0) begin
      plan = body_plan[flow].pop_front();
    end
    body_start[flow].push_back(cycle);
    body_info[flow].push_back(plan);
  endtask

  task automatic body_closed(input logic [15:0] flow, input logic ended, input logic [25:0] bytes);
    logic [39:0] plan;
    longint      started;
    int          tag;
    if (!body_start.exists(flow) || body_start[flow].size() == 0) begin
      return;
    end
    started = body_start[flow].pop_front();
    plan    = body_info[flow].pop_front();
    tag     = int'(plan[39:32]);
    if (ended && tag != 0 && tag < 8) begin
      figure_bytes[tag]  = longint'(bytes);
      figure_cycles[tag] = cycle - started;
      figure_seen[tag]   = 1'b1;
    end
  endtask

  function automatic real per_kcycle(input longint bytes, input longint cycles);
    return (cycles <= 0) ? 0.0 : 1000.0 * real'(bytes) / real'(cycles);
  endfunction

  function automatic real figure_rate(input int tag);
    return per_kcycle(figure_bytes[tag], figure_cycles[tag]);
  endfunction

  task automatic print_figures();
    for (int tag = 1; tag <= 4; tag++) begin
      if (!figure_seen[tag]) begin
        fail($sformatf("no body with figure tag %0d ended", tag));
        return;
      end
      $display("  figure body %0d: %0d bytes in %0d cycles", tag, figure_bytes[tag], figure_cycles[tag]);
    end
    $display("FIGURE literal_bytes_per_kcycle %0.1f", per_kcycle(figure_bytes[1], figure_cycles[1]));
    $display("FIGURE short_copy_bytes_per_kcycle %0.1f", per_kcycle(figure_bytes[2], figure_cycles[2]));
    $display("FIGURE skip_bytes_per_kcycle %0.1f",
             per_kcycle(figure_bytes[4] - figure_bytes[3], figure_cycles[4] - figure_cycles[3]));
  endtask

  // ==========================================================================
  // Engine of each body
  // ==========================================================================

  // Starts are replayed in the order they were accepted, by the dispatch
  // rules, against the BODY_END stamps seen on the port and the ENABLE
  // values written on the bus. A start is decided at a point, the stamp of
  // the edge that ends the cycle in which the dispatcher acts: the cycle
  // after the beat was accepted or after the previous start, or the cycle
  // after the BODY_END that ends its wait.
  //
  // The port shows a grant one cycle late, and the busy rule leaves open
  // whether the cycle after the grant still counts. An engine whose
  // BODY_END is seen at the point itself may therefore be taken as busy or
  // idle. A start whose point lies within an ENABLE write may meet the old
  // or the new value (Interface Specification, section 9). These are the
  // only free choices, and where one is left the body's first event picks
  // among the outcomes that the rules allow.
  //
  // A start queued behind a beat that a full input buffer holds back is
  // handled later than its point. With two engines the delay cannot change
  // the outcome, because one engine is being fed and the other is the one
  // chosen, so none is left to become idle meanwhile. A build with three
  // engines would need a wider window here.

  task automatic replay_clear();
    replay_beats.delete();
    for (int engine = 0; engine < 4; engine++) begin
      replay_open[engine]    = 1'b0;
      replay_busy[engine]    = 1'b0;
      replay_flow[engine]    = '0;
      replay_ordinal[engine] = 0;
      replay_taken[engine]   = 0;
      end_stamps[engine].delete();
    end
    observed.delete();
    predicted.delete();
    in_body.delete();
    replay_point = cycle;
  endtask

  function automatic string outcome_names(input logic [4:0] outcomes);
    string names;
    names = "";
    for (int index = 0; index < 5; index++) begin
      if (outcomes[index]) begin
        names = {names, (names == "") ? "" : " or ", (index == DISPATCHER) ? "NO_ENGINE"
                 : (index == OUTCOME_WAIT) ? "wait" : $sformatf("engine %0d", index)};
      end
    end
    return (names == "") ? "nothing" : names;
  endfunction

  // The first event of each body: its engine, or DISPATCHER for NO_ENGINE.
  task automatic engine_seen(input logic [15:0] flow, input int engine);
    int wanted;
    if (predicted.exists(flow) && predicted[flow].size() > 0) begin
      wanted = predicted[flow].pop_front();
      if (engine != wanted) begin
        fail($sformatf("body of flow 0x%04h came from %s, the dispatch rules give %s", flow,
                       outcome_names(5'd1 << engine), outcome_names(5'd1 << wanted)));
      end
    end else begin
      observed[flow].push_back(engine);
    end
  endtask

  function automatic logic [7:0] enable_values(input longint point);
    logic [7:0]  values;
    logic [31:0] mask;
    mask   = (32'd1 << num_engines) - 1;
    values = 8'd1 << (enable_base & mask);
    foreach (enable_changes[index]) begin
      if (point < enable_changes[index].first) begin
        break;
      end
      if (enable_changes[index].closed && point > enable_changes[index].last) begin
        values = 8'd1 << (enable_changes[index].value & mask);
      end else begin
        values |= 8'd1 << (enable_changes[index].value & mask);
      end
    end
    return values;
  endfunction

  // bit 0 free, bit 1 draining, bit 2 open
  function automatic logic [2:0] engine_states(input int engine, input longint point);
    longint stamp;
    if (replay_open[engine]) begin
      return 3'b100;
    end
    if (!replay_busy[engine]) begin
      return 3'b001;
    end
    if (replay_ordinal[engine] >= end_stamps[engine].size()) begin
      return 3'b010;
    end
    stamp = end_stamps[engine][replay_ordinal[engine]];
    if (stamp < point) begin
      return 3'b001;
    end
    return (stamp == point) ? 3'b011 : 3'b010;
  endfunction

  // Rules 2 to 5 of section 3.2 for every ENABLE value and engine state
  // that the point allows.
  function automatic logic [4:0] outcomes(input logic [15:0] flow, input longint point);
    logic [7:0] values;
    logic [2:0] states [4];
    int         either [$];
    logic [4:0] result;
    values = enable_values(point);
    for (int engine = 0; engine < num_engines; engine++) begin
      states[engine] = engine_states(engine, point);
      if (states[engine] == 3'b011) begin
        either.push_back(engine);
      end
    end
    result = '0;
    for (int value = 0; value < 8; value++) begin
      if (!values[value]) begin
        continue;
      end
      for (int pick = 0; pick < (1 << either.size()); pick++) begin
        logic same;
        logic any;
        int   idle;
        same = 1'b0;
        any  = 1'b0;
        idle = -1;
        for (int engine = num_engines - 1; engine >= 0; engine--) begin
          int state;
          state = states[engine][2] ? STATE_OPEN : states[engine][1] ? STATE_DRAIN : STATE_FREE;
          foreach (either[index]) begin
            if (either[index] == engine) begin
              state = ((pick >> index) & 1) ? STATE_DRAIN : STATE_FREE;
            end
          end
          if (state == STATE_DRAIN) begin
            any  = 1'b1;
            same = same | (replay_flow[engine] == flow);
          end
          if (state == STATE_FREE && ((value >> engine) & 1)) begin
            idle = engine;
          end
        end
        if (same || (idle < 0 && any)) begin
          result[OUTCOME_WAIT] = 1'b1;
        end else if (idle >= 0) begin
          result[idle] = 1'b1;
        end else begin
          result[DISPATCHER] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  // The next point at which a waiting start can have another outcome: the
  // cycle after a draining engine's BODY_END, or an edge of an ENABLE
  // window. A BODY_END not yet seen lies beyond the current cycle.
  function automatic longint next_point(input longint point);
    longint next;
    longint stamp;
    next = -1;
    for (int engine = 0; engine < num_engines; engine++) begin
      if (!replay_busy[engine] || replay_open[engine]) begin
        continue;
      end
      if (replay_ordinal[engine] < end_stamps[engine].size()) begin
        stamp = end_stamps[engine][replay_ordinal[engine]] + 1;
      end else begin
        stamp = cycle + 2;
      end
      if (stamp > point && (next < 0 || stamp < next)) begin
        next = stamp;
      end
    end
    foreach (enable_changes[index]) begin
      stamp = enable_changes[index].first;
      if (stamp <= point && enable_changes[index].closed) begin
        stamp = enable_changes[index].last + 1;
      end
      if (stamp > point && (next < 0 || stamp < next)) begin
        next = stamp;
      end
    end
    return next;
  endfunction

  task automatic replay_start(output logic done);
    beat_record_t beat;
    longint       point;
    longint       taken_at [5];
    logic [4:0]   found;
    logic [4:0]   step;
    int           engine;
    done = 1'b0;
    beat = replay_beats[0];

    // rule 1: the open body of the flow is cut, and the start then waits
    for (int index = 0; index < num_engines; index++) begin
      if (replay_open[index] && replay_flow[index] == beat.flow) begin
        replay_open[index] = 1'b0;
      end
    end

    point = (beat.stamp > replay_point) ? beat.stamp + 1 : replay_point + 1;
    found = '0;
    forever begin
      if (cycle <= point) begin
        return;
      end
      step = outcomes(beat.flow, point);
      for (int index = 0; index < 4; index++) begin
        if (step[index] && !found[index]) begin
          found[index]    = 1'b1;
          taken_at[index] = point;
        end
      end
      if (!step[OUTCOME_WAIT]) begin
        break;
      end
      point = next_point(point);
      if (point < 0) begin
        fail($sformatf("start of flow 0x%04h accepted at cycle %0d waits with no engine draining", beat.flow,
                       beat.stamp));
      end
    end

    if (observed.exists(beat.flow) && observed[beat.flow].size() > 0) begin
      engine = observed[beat.flow].pop_front();
      if (!found[engine]) begin
        fail($sformatf("body of flow 0x%04h accepted at cycle %0d came from %s, the dispatch rules give %s",
                       beat.flow, beat.stamp, outcome_names(5'd1 << engine), outcome_names(found)));
      end
    end else if ($countones(found) == 1) begin
      engine = 0;
      while (!found[engine]) begin
        engine++;
      end
      predicted[beat.flow].push_back(engine);
    end else begin
      return;
    end
    engine_checks++;
    if ($countones(found) > 1) begin
      choice_checks++;
    end

    replay_point = taken_at[engine];
    if (engine != DISPATCHER) begin
      replay_busy[engine]    = 1'b1;
      replay_open[engine]    = !beat.last;
      replay_flow[engine]    = beat.flow;
      replay_ordinal[engine] = replay_taken[engine];
      replay_taken[engine]++;
    end
    void'(replay_beats.pop_front());
    done = 1'b1;
  endtask

  task automatic replay_run();
    beat_record_t beat;
    logic         done;
    while (replay_beats.size() > 0) begin
      if (replay_beats[0].start) begin
        replay_start(done);
        if (!done) begin
          return;
        end
        continue;
      end
      beat = replay_beats.pop_front();
      for (int engine = 0; engine < num_engines; engine++) begin
        if (replay_open[engine] && replay_flow[engine] == beat.flow && beat.last) begin
          replay_open[engine] = 1'b0;
        end
      end
    end
  endtask

  // Starts still waiting for their first event are allowed only while the
  // case leaves a body open.
  task automatic engine_report();
    replay_run();
    if (replay_beats.size() > 0 && model_open_count == 0) begin
      fail($sformatf("the engine of the body of flow 0x%04h accepted at cycle %0d is still undecided",
                     replay_beats[0].flow, replay_beats[0].stamp));
    end
    $display("engine check: %0d starts replayed, %0d of them with a free choice, %0d beats waiting", engine_checks,
             choice_checks, replay_beats.size());
  endtask

  // ==========================================================================
  // ENABLE on the register bus
  // ==========================================================================

  // A write lands in the core at some cycle between its data phase and its
  // OKAY, so that stretch is a window with both values. A write cut by a
  // fabric reset, or one that meets a core reset, stays open until ENABLE
  // is read back or written again.
  task automatic enable_settle(input logic [31:0] value);
    foreach (enable_changes[index]) begin
      if (!enable_changes[index].closed) begin
        enable_changes[index].closed = 1'b1;
        enable_changes[index].last   = cycle;
        enable_changes[index].value  = value;
      end
    end
  endtask

  task automatic enable_reset();
    enable_change_t kept [$];
    enable_base = '0;
    foreach (enable_changes[index]) begin
      if (!enable_changes[index].closed) begin
        kept.push_back('{cycle, 0, enable_changes[index].value, 1'b0});
      end
    end
    enable_changes = kept;
    bus_crossed    = bus_pending;
  endtask

  always @(posedge fabric_clk) begin
    logic enable_write;
    enable_write = bus_pending && bus_write && bus_address == ADDR_ENABLE && bus_size == 3'd2;
    if (!fabric_rst_n) begin
      bus_pending = 1'b0;
    end else begin
      if (enable_write && !bus_sampled) begin
        enable_changes.push_back('{cycle, 0, ahb_hwdata, 1'b0});
        bus_sampled = 1'b1;
      end
      if (bus_pending && ahb_hreadyout) begin
        if (enable_write && !bus_crossed) begin
          if (ahb_hresp) begin
            void'(enable_changes.pop_back());
          end else begin
            enable_changes[enable_changes.size() - 1].closed = 1'b1;
            enable_changes[enable_changes.size() - 1].last   = cycle;
          end
        end else if (!bus_write && bus_address == ADDR_ENABLE && bus_size == 3'd2 && !ahb_hresp) begin
          enable_settle(ahb_hrdata);
        end
        bus_pending = 1'b0;
      end
      if (ahb_hready && ahb_hsel && ahb_htrans[1]) begin
        bus_pending = 1'b1;
        bus_write   = ahb_hwrite;
        bus_address = ahb_haddr;
        bus_size    = ahb_hsize;
        bus_sampled = 1'b0;
        bus_crossed = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Engine counts
  // ==========================================================================

  task automatic load_counts(input string folder, input int count);
    if (count < 1 || count > MAX_COUNT_BODIES) begin
      fail($sformatf("%s holds %0d bodies, the count check takes 1 to %0d", folder, count, MAX_COUNT_BODIES));
    end
    for (int index = 0; index < MAX_COUNT_BODIES; index++) begin
      count_words[index] = '1;
    end
    $readmemh({folder, "/counts.hex"}, count_words, 0, count - 1);
    for (int index = 0; index < count; index++) begin
      if (count_words[index] == '1) begin
        fail($sformatf("%s/counts.hex line %0d is short or malformed", folder, index));
      end
    end
    num_counts = count;
  endtask

  // The head of a skipped copy may run on while its last bytes are still in
  // the matcher, which turns skipped bytes into scanned ones. The sum of
  // SCANNED and SKIPPED less BYTES, the rescanned bytes, is therefore
  // compared exactly, and SCANNED only against its floor.
  task automatic check_counts(input int index, input int engine, input logic [15:0] flow, input logic [31:0] bytes,
                              input logic [31:0] scanned, input logic [31:0] skipped, input logic revision_b);
    logic [175:0] word;
    longint       floor;
    longint       rescanned;
    if (index >= num_counts) begin
      fail($sformatf("no counts for body %0d", index));
    end
    word      = count_words[index];
    floor     = revision_b ? word[63:32] : word[127:96];
    rescanned = revision_b ? word[31:0] : word[95:64];
    $display("body %0d (flow 0x%04h) on engine %0d: BYTES %0d, SCANNED %0d (floor %0d), SKIPPED %0d, rescanned %0d (expected %0d)",
             index, flow, engine, bytes, scanned, floor, skipped, longint'(scanned) + skipped - bytes, rescanned);
    if (word[175:160] != flow) begin
      fail($sformatf("counts.hex line %0d is for flow 0x%04h, body %0d has flow 0x%04h", index, word[175:160], index,
                     flow));
    end
    if (bytes != word[159:128]) begin
      fail($sformatf("engine %0d BYTES %0d after body %0d, expected %0d", engine, bytes, index, word[159:128]));
    end
    if (longint'(scanned) + skipped - bytes != rescanned) begin
      fail($sformatf("engine %0d rescanned %0d bytes in body %0d (SCANNED %0d, SKIPPED %0d), expected %0d", engine,
                     longint'(scanned) + skipped - bytes, index, scanned, skipped, rescanned));
    end
    if (scanned < floor) begin
      fail($sformatf("engine %0d SCANNED %0d after body %0d, below the floor of %0d", engine, scanned, index, floor));
    end
  endtask

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // The window counts the credits that the merge may spend, so the
  // threshold's reserve is added to it, up to the count's limit of 255.
  function automatic int credit_window(input int limit);
    return (limit + credit_threshold - 2 > 255) ? 255 : limit + credit_threshold - 2;
  endfunction

  task automatic set_credits(input int seed, input int kind, input int limit);
    random_state = 32'h0BAD_5EED ^ seed;
    pattern      = kind;
    window       = credit_window(limit);
    phase_left   = 0;
  endtask

  // another pattern for a while, without a new seed
  task automatic push_credits(input int kind, input int limit);
    saved_pattern = pattern;
    saved_window  = window;
    pattern       = kind;
    window        = credit_window(limit);
    phase_left    = 0;
  endtask

  task automatic pop_credits();
    pattern    = saved_pattern;
    window     = saved_window;
    phase_left = 0;
  endtask

  function automatic int outstanding();
    return credits_counted - events_seen;
  endfunction

  // Credits are driven after an edge and sampled at the next one. They start
  // at edge 4, one edge after the design starts counting them.
  task automatic drive_credit();
    logic give;
    int   next_edge;
    next_edge = core_rst_n ? core_edge_count + 2 : 0;
    give      = pattern_step();
    if (pattern == PATTERN_ALWAYS) begin
      ev_credit <= 1'b1;
    end else if (pattern == PATTERN_OFF) begin
      ev_credit <= 1'b0;
    end else begin
      ev_credit <= give && next_edge > CREDIT_COUNT_EDGE && outstanding() < window;
    end
  endtask

  function automatic logic pattern_step();
    logic give;
    if (active_pattern == PATTERN_MIXED || phase_left == 0) begin
      if (pattern == PATTERN_MIXED) begin
        active_pattern = PATTERN_EAGER + random_below(4);
        phase_left     = (active_pattern == PATTERN_WITHHELD) ? withhold_min + random_below(withhold_max - withhold_min)
                                                              : 200 + random_below(2000);
        trickle_period = 2 + random_below(6);
        burst_on       = 1 + random_below(8);
        burst_off      = 1 + random_below(40);
      end else begin
        active_pattern = pattern;
        phase_left     = 1 << 30;
      end
      phase_count = 0;
    end
    phase_left--;
    phase_count++;
    case (active_pattern)
      PATTERN_ALWAYS:   give = 1'b1;
      PATTERN_EAGER:    give = 1'b1;
      PATTERN_TRICKLE:  give = (phase_count % trickle_period) == 0;
      PATTERN_BURST:    give = (phase_count % (burst_on + burst_off)) < burst_on;
      default:          give = 1'b0;
    endcase
    return give;
  endfunction

endmodule
