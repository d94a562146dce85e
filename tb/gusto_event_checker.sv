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
  input  logic [17:0]  s_axis_tuser
);

  localparam logic [3:0] TYPE_MATCH     = 4'h1;
  localparam logic [3:0] TYPE_SLOW_PATH = 4'h2;
  localparam logic [3:0] TYPE_BODY_END  = 4'h3;
  localparam logic [3:0] REASON_NO_ENGINE = 4'd7;
  localparam int         CREDIT_COUNT_EDGE = 3;
  localparam int         FIRST_READY_EDGE  = 5;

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

  initial begin
    ev_credit = 1'b0;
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
    dropped = pending;
    expected.delete();
    body_plan.delete();
    body_start.delete();
    body_info.delete();
    body_engine.delete();
    pending = 0;
    drop_allowed.delete();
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
    clear_counts();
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
    // synchronous reset has acted on a random start.
    if (reset_acted && edge_number < FIRST_READY_EDGE) begin
      assert (!s_axis_tready)
      else fail($sformatf("s_axis_tready high at core edge %0d (reset asserted=%0b)", edge_number, !core_rst_n));
    end
    if (reset_acted && !core_rst_n) begin
      assert (!ev_valid) else fail("ev_valid high while core_rst_n is asserted");
    end
    if (!core_rst_n) begin
      reset_acted <= 1'b1;
    end

    if (core_rst_n && edge_number >= CREDIT_COUNT_EDGE && ev_credit) begin
      credits_counted++;
    end

    if (reset_acted && ev_valid) begin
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

    if (reset_acted && s_axis_tvalid && s_axis_tready) begin
      last_activity = cycle;
      beat_taken(s_axis_tuser);
    end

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
