// ============================================================================
// gusto_dpi_tb.sv
// Self-checking top-level testbench of gusto_dpi
// ============================================================================

module gusto_dpi_tb;

  localparam int MAX_ENGINES = 3;
  localparam int SCAN_WIDTH  = 4 * MAX_ENGINES + 4;
  localparam int MAX_BODIES  = 4096;
  localparam int MAX_SECTIONS = 16;
  localparam int META_HEADER  = 5;

  // register map
  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_FABRIC_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ENABLE        = 16'h0100;
  localparam logic [15:0] ADDR_STATUS        = 16'h0104;
  localparam logic [15:0] ADDR_CREDITS       = 16'h0108;
  localparam logic [15:0] ADDR_DROPPED       = 16'h010C;
  localparam logic [15:0] ADDR_NO_ENGINE     = 16'h0110;
  localparam logic [15:0] ADDR_EVENTS        = 16'h0114;
  localparam logic [15:0] ADDR_CLASS_MAP     = 16'h0400;
  localparam logic [15:0] ADDR_ENGINE        = 16'h2000;
  localparam logic [15:0] ADDR_TABLE         = 16'h8000;
  localparam logic [15:0] ENGINE_STATUS      = 16'h00;
  localparam logic [15:0] ENGINE_BYTES       = 16'h04;
  localparam logic [15:0] ENGINE_SCANNED     = 16'h08;
  localparam logic [15:0] ENGINE_SKIPPED     = 16'h0C;
  localparam logic [15:0] ENGINE_BODIES      = 16'h10;
  localparam logic [15:0] ENGINE_SLOW_PATHS  = 16'h14;
  localparam logic [31:0] ID_VALUE           = 32'h4744_5001;

  // credit patterns of the event checker
  localparam int CREDITS_ALWAYS  = 0;
  localparam int CREDITS_EAGER   = 1;
  localparam int CREDITS_TRICKLE = 2;
  localparam int CREDITS_BURST   = 3;
  localparam int CREDITS_MIXED   = 5;
  localparam int CREDITS_OFF     = 6;

  localparam int QUIET_LIMIT    = 20000;
  localparam int PROGRESS_LIMIT = 60000;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real    core_period_ns   = 1.111;
  real    fabric_period_ns = 2.0;
  real    fabric_phase_ns  = 0.377;
  real    fabric_drift_ns  = 0.0;
  logic   clocks_running   = 1'b0;
  logic   core_clk         = 1'b0;
  logic   fabric_clk       = 1'b0;
  logic   core_rst_n       = 1'b0;
  logic   fabric_rst_n     = 1'b0;
  string  test_name        = "";
  int     num_engines      = MAX_ENGINES;
  logic [31:0] all_engines = (32'd1 << MAX_ENGINES) - 1;
  int     seed             = 1;
  string  revision         = "A";
  logic [31:0] random_state = 32'h2545_F491;

  // Edges are placed from the start time, so rounding to the time precision
  // does not add up over a run.
  initial begin
    realtime start;
    longint  half;
    wait (clocks_running);
    start = $realtime;
    half  = 0;
    forever begin
      half++;
      #(start + real'(half) * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
    end
  end

  // Fabric edges keep an offset from core edges, and a drift makes the
  // offset sweep through the core period.
  initial begin
    realtime start;
    longint  half;
    wait (clocks_running);
    start = $realtime + fabric_phase_ns;
    half  = 0;
    #(fabric_phase_ns);
    forever begin
      half++;
      #(start + real'(half) * (fabric_period_ns + fabric_drift_ns) / 2.0 - $realtime);
      fabric_clk = ~fabric_clk;
    end
  end

  // ==========================================================================
  // Design and bench modules
  // ==========================================================================

  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic [15:0]  s_axis_tkeep;
  logic [17:0]  s_axis_tuser;
  logic         ev_valid;
  logic [63:0]  ev_data;
  logic         ev_credit;
  logic         ahb_hsel;
  logic [15:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [SCAN_WIDTH-1:0] scan_out;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;

  gusto_dpi dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_credit     (ev_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       ({SCAN_WIDTH{1'b0}}),
    .scan_out      (scan_out)
  );

  gusto_ahb_master u_ahb (
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  gusto_stream_driver u_stream (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser)
  );

  gusto_event_checker u_events (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ev_valid      (ev_valid),
    .ev_data       (ev_data),
    .ev_credit     (ev_credit),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tuser  (s_axis_tuser),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // ==========================================================================
  // Common helpers
  // ==========================================================================

  task automatic fail(input string message);
    $display("BENCH FAIL: %s: %s (time %0t)", test_name, message, $realtime);
    $fatal(1, "stopped on the failure above");
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  function automatic real random_fraction();
    return 0.15 + 0.7 * real'(random_below(1000)) / 1000.0;
  endfunction

  // progress watchdog
  longint watch_cycle    = 0;
  longint watch_progress = 0;
  int     watch_beats    = 0;
  int     watch_events   = 0;
  int     watch_ahb      = 0;

  always @(posedge core_clk) begin
    watch_cycle <= watch_cycle + 1;
    if (u_stream.beats_accepted != watch_beats || u_events.events_seen != watch_events
        || u_ahb.transfers_done != watch_ahb) begin
      watch_beats    <= u_stream.beats_accepted;
      watch_events   <= u_events.events_seen;
      watch_ahb      <= u_ahb.transfers_done;
      watch_progress <= watch_cycle;
    end else if (clocks_running && watch_cycle - watch_progress > PROGRESS_LIMIT) begin
      u_events.report_pending();
      fail($sformatf("watchdog: no beat, event or register access for %0d core cycles", PROGRESS_LIMIT));
    end
  end

  localparam realtime TIME_LIMIT = 3.0e6;

  initial begin
    #(TIME_LIMIT);
    fail("watchdog: simulated time limit reached");
  end

  // A task that switches between beats and bus transfers first waits for an
  // edge of the clock that it switches to. Inputs driven just after an edge
  // of the other clock can otherwise land on an edge of their own clock, and
  // a beat can then be taken twice.
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) begin
      @(posedge fabric_clk);
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both reset pins assert between clock edges and stay low for four cycles
  // of the slower clock, which covers four cycles of each.
  task automatic hold_minimum(input realtime asserted_at);
    realtime minimum;
    minimum = 4.0 * ((fabric_period_ns > core_period_ns) ? fabric_period_ns : core_period_ns);
    while ($realtime - asserted_at < minimum) begin
      @(posedge core_clk);
    end
  endtask

  // With this_cycle set the caller is just past an edge, and the reset
  // asserts before the next one.
  task automatic pulse_core_reset(input logic this_cycle);
    realtime asserted_at;
    if (!this_cycle) begin
      @(posedge core_clk);
    end
    #(core_period_ns * (random_fraction() - 0.1));
    core_rst_n  = 1'b0;
    asserted_at = $realtime;
    hold_minimum(asserted_at);
    #(core_period_ns * random_fraction());
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset();
    realtime asserted_at;
    @(posedge fabric_clk);
    #(fabric_period_ns * random_fraction());
    fabric_rst_n = 1'b0;
    asserted_at  = $realtime;
    hold_minimum(asserted_at);
    @(posedge fabric_clk);
    #(fabric_period_ns * random_fraction());
    fabric_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    realtime asserted_at;
    @(posedge core_clk);
    #(core_period_ns * random_fraction());
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    asserted_at  = $realtime;
    hold_minimum(asserted_at);
    #(core_period_ns * random_fraction());
    if (random_below(2) == 0) begin
      core_rst_n = 1'b1;
      #(core_period_ns * random_fraction());
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      #(core_period_ns * random_fraction());
      core_rst_n = 1'b1;
    end
  endtask

  // Polls FABRIC_STATUS until the fabric side sees the core out of reset.
  task automatic wait_core_visible();
    logic [31:0] value;
    for (int attempt = 0; attempt < 200; attempt++) begin
      u_ahb.read_word(ADDR_FABRIC_STATUS, value);
      if (!value[0]) begin
        return;
      end
    end
    fail("FABRIC_STATUS still shows the core domain in reset after 200 reads");
  endtask

  task automatic power_on();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    clocks_running = 1'b1;
    core_cycles(8);
    fabric_cycles(2);
    #(fabric_period_ns * random_fraction());
    fabric_rst_n = 1'b1;
    core_cycles(1 + random_below(4));
    #(core_period_ns * random_fraction());
    core_rst_n = 1'b1;
    u_ahb.wait_edge_count(2);
    fabric_cycles(1);
    wait_core_visible();
    find_engines();
  endtask

  // The engine count is a parameter of the design. ENABLE has one writable
  // bit per engine, so it is read from there.
  task automatic find_engines();
    logic [31:0] value;
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE after reset");
    u_ahb.write_word(ADDR_ENABLE, 32'hFFFF_FFFF);
    u_ahb.read_word(ADDR_ENABLE, value);
    u_ahb.write_word(ADDR_ENABLE, 32'h0);
    if (value != 32'h3 && value != 32'h7) begin
      fail($sformatf("ENABLE reads 0x%08h after writing all ones, expected two or three engine bits", value));
    end
    all_engines          = value;
    num_engines          = $countones(value);
    u_events.num_engines = num_engines;
    $display("design has %0d engines", num_engines);
  endtask

  // ==========================================================================
  // Test case
  // ==========================================================================

  string       case_root   = "tests/cases";
  string       case_folder = "";
  logic [55:0] meta_words  [MAX_BODIES + META_HEADER];
  logic [55:0] section_words [MAX_SECTIONS];
  logic [7:0]  class_words [256];
  logic [255:0] table_rows [256];
  int          case_beats  = 0;
  int          case_events = 0;
  int          case_bodies = 0;
  int          case_sections = 0;

  // sections.hex modes
  localparam int SECTION_EXACT    = 1;
  localparam int SECTION_WITHHELD = 2;

  task automatic require_file(input string name);
    int handle;
    handle = $fopen({case_folder, "/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("test case file %s/%s is missing", case_folder, name));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    logic [55:0] bodies [$];
    case_folder = {case_root, "/", name};
    require_file("meta.hex");
    require_file("beats.hex");
    require_file(u_events.events_file);
    require_file("sections.hex");
    require_file("classmap.hex");
    require_file("table.hex");

    for (int index = 0; index < MAX_BODIES + META_HEADER; index++) begin
      meta_words[index] = '1;
    end
    $readmemh({case_folder, "/meta.hex"}, meta_words, 0, META_HEADER - 1);
    case_beats    = int'(meta_words[0]);
    case_events   = int'(meta_words[revision == "A" ? 1 : 3]);
    case_bodies   = int'(meta_words[2]);
    case_sections = int'(meta_words[4]);
    if (meta_words[META_HEADER - 1] == '1 || case_bodies > MAX_BODIES || case_sections > MAX_SECTIONS) begin
      fail($sformatf("%s/meta.hex is unreadable or lists %0d bodies and %0d sections", case_folder, case_bodies,
                     case_sections));
    end
    if (case_bodies > 0) begin
      $readmemh({case_folder, "/meta.hex"}, meta_words, 0, case_bodies + META_HEADER - 1);
    end
    for (int index = 0; index < case_bodies; index++) begin
      if (meta_words[index + META_HEADER] == '1) begin
        fail($sformatf("%s/meta.hex is short", case_folder));
      end
      bodies.push_back(meta_words[index + META_HEADER]);
    end

    for (int index = 0; index < MAX_SECTIONS; index++) begin
      section_words[index] = '1;
    end
    if (case_sections > 0) begin
      $readmemh({case_folder, "/sections.hex"}, section_words, 0, case_sections - 1);
    end
    for (int index = 0; index < case_sections; index++) begin
      if (section_words[index] == '1 || section_last(index) >= case_beats || section_first(index) > section_last(index)
          || (index > 0 && section_first(index) <= section_last(index - 1))) begin
        fail($sformatf("%s/sections.hex line %0d is short or out of order", case_folder, index));
      end
    end

    for (int index = 0; index < 256; index++) begin
      class_words[index] = 8'hFF;
      table_rows[index]  = '1;
    end
    $readmemh({case_folder, "/classmap.hex"}, class_words);
    $readmemh({case_folder, "/table.hex"}, table_rows);
    for (int index = 0; index < 256; index++) begin
      if (class_words[index] > 8'd27) begin
        fail($sformatf("%s/classmap.hex line %0d is short or out of range", case_folder, index));
      end
      if (table_rows[index][255:247] != '0) begin
        fail($sformatf("%s/table.hex line %0d is short or malformed", case_folder, index));
      end
    end

    u_stream.load(case_folder, case_beats);
    u_events.load(case_folder, case_events, bodies);
    $display("case %s: %0d beats, %0d events of revision %s, %0d bodies", name, case_beats, case_events, revision,
             case_bodies);
  endtask

  function automatic int section_first(input int index);
    return int'(section_words[index][55:40]);
  endfunction

  function automatic int section_last(input int index);
    return int'(section_words[index][39:24]);
  endfunction

  function automatic logic [31:0] class_map_word(input int word);
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < 4; lane++) begin
      value[8 * lane +: 5] = class_words[4 * word + lane][4:0];
    end
    return value;
  endfunction

  // Rows that no used class can reach are never read, so only the states
  // reachable from the root are written.
  task automatic load_tables();
    logic used_class [28];
    logic reached    [256];
    int   queue      [$];
    int   state;
    int   rows;
    for (int index = 0; index < 28; index++) begin
      used_class[index] = 1'b0;
    end
    for (int index = 0; index < 256; index++) begin
      used_class[class_words[index]] = 1'b1;
      reached[index] = 1'b0;
    end

    for (int word = 0; word < 64; word++) begin
      u_ahb.write_word(ADDR_CLASS_MAP + 16'(4 * word), class_map_word(word));
    end

    reached[0] = 1'b1;
    queue.push_back(0);
    rows = 0;
    while (queue.size() > 0) begin
      state = queue.pop_front();
      for (int word = 0; word < 8; word++) begin
        u_ahb.write_word(ADDR_TABLE + 16'(32 * state + 4 * word), table_rows[state][32 * word +: 32]);
      end
      rows++;
      for (int class_index = 0; class_index < 28; class_index++) begin
        int next;
        next = int'(table_rows[state][8 * class_index +: 8]);
        if (used_class[class_index] && !reached[next]) begin
          reached[next] = 1'b1;
          queue.push_back(next);
        end
      end
    end
    $display("tables loaded: class map and %0d automaton rows", rows);
  endtask

  function automatic logic [15:0] engine_base(input int engine);
    return ADDR_ENGINE + 16'(engine * 16'h100);
  endfunction

  task automatic enable_engines(input logic [31:0] mask);
    u_ahb.write_word(ADDR_ENABLE, mask);
    u_ahb.check_word(ADDR_ENABLE, mask & all_engines, "ENABLE");
    u_events.starts_dropped = (mask & all_engines) == '0;
  endtask

  task automatic start_case(input string name);
    load_case(name);
    power_on();
    load_tables();
    enable_engines(all_engines);
  endtask

  task automatic send_range(input int first, input int last);
    int sent;
    if (last < first) begin
      return;
    end
    u_stream.send(first, last, sent);
    if (sent != last - first + 1) begin
      fail($sformatf("stream cut after %0d of beats %0d to %0d", sent, first, last));
    end
  endtask

  // An exact section keeps only the case's idle cycles and returns a credit
  // in every cycle. A withheld section returns none for the given cycles
  // from its first beat, and the stream may stall meanwhile.
  task automatic send_section(input int index);
    int cycles;
    cycles = int'(section_words[index][15:0]);
    case (int'(section_words[index][23:16]))
      SECTION_EXACT: begin
        u_stream.exact = 1'b1;
        u_events.push_credits(CREDITS_EAGER, 64);
        send_range(section_first(index), section_last(index));
        u_events.pop_credits();
        u_stream.exact = 1'b0;
      end
      SECTION_WITHHELD: begin
        fork
          send_range(section_first(index), section_last(index));
          begin
            u_events.push_credits(CREDITS_OFF, 0);
            core_cycles(cycles);
            u_events.pop_credits();
          end
        join
      end
      default: fail($sformatf("section %0d has an unknown mode", index));
    endcase
  endtask

  task automatic send_case();
    int next;
    u_events.arm_case();
    core_cycles(1);
    next = 0;
    for (int index = 0; index < case_sections; index++) begin
      send_range(next, section_first(index) - 1);
      send_section(index);
      next = section_last(index) + 1;
    end
    send_range(next, case_beats - 1);
    u_events.wait_all(QUIET_LIMIT);
  endtask

  // Counters and status once the design is quiet. Credits stop first, so
  // the count can be compared.
  task automatic final_checks(input logic check_credits, input logic check_dropped);
    core_cycles(64);
    if (check_credits) begin
      u_events.pattern = CREDITS_OFF;
      core_cycles(8);
    end
    fabric_cycles(1);
    if (check_credits) begin
      u_ahb.check_word(ADDR_CREDITS, 32'(u_events.outstanding() & 8'hFF), "CREDITS");
    end
    u_ahb.check_word(ADDR_STATUS, 32'h0, "STATUS");
    u_ahb.check_word(ADDR_EVENTS, 32'(u_events.events_seen), "EVENTS");
    u_ahb.check_word(ADDR_NO_ENGINE, 32'(u_events.no_engine_seen), "NO_ENGINE");
    if (check_dropped) begin
      u_ahb.check_word(ADDR_DROPPED, 32'(u_events.dropped_model), "DROPPED_BEATS");
    end
    for (int engine = 0; engine < num_engines; engine++) begin
      logic [15:0] base;
      base = engine_base(engine);
      u_ahb.check_word(base + ENGINE_STATUS, 32'h0, $sformatf("engine %0d STATUS", engine));
      u_ahb.check_word(base + ENGINE_BODIES, 32'(u_events.engine_bodies[engine]), $sformatf("engine %0d BODIES", engine));
      u_ahb.check_word(base + ENGINE_SLOW_PATHS, 32'(u_events.engine_slow[engine]), $sformatf("engine %0d SLOW_PATHS", engine));
      if (u_events.engine_bodies[engine] > 0) begin
        u_ahb.check_word(base + ENGINE_BYTES, 32'(u_events.engine_bytes[engine]), $sformatf("engine %0d BYTES", engine));
      end
    end
    $display("counters: %0d events, %0d bodies, %0d NO_ENGINE, %0d dropped beats, %0d beats",
             u_events.events_seen, u_events.body_ends_seen, u_events.no_engine_seen, u_events.dropped_model,
             u_events.beats_seen);
    u_events.engine_report();
  endtask

  task automatic pass();
    $display("run %s: %0d core cycles", test_name, watch_cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Traffic runs
  // ==========================================================================

  task automatic run_workload();
    u_stream.set_pacing(seed, 0, 0, 0, 0);
    u_events.set_credits(seed, CREDITS_ALWAYS, 255);
    start_case("workload");
    send_case();
    u_events.print_figures();
    final_checks(1'b0, 1'b1);
    for (int engine = 0; engine < num_engines; engine++) begin
      logic [31:0] scanned;
      logic [31:0] skipped;
      u_ahb.read_word(engine_base(engine) + ENGINE_SCANNED, scanned);
      u_ahb.read_word(engine_base(engine) + ENGINE_SKIPPED, skipped);
      $display("engine %0d last body: %0d scanned, %0d skipped", engine, scanned, skipped);
    end
  endtask

  task automatic run_stream(input string name, input int credit_kind, input int window,
                            input int gaps, input int gap_limit, input int pauses, input int pause_limit);
    u_stream.set_pacing(seed, gaps, gap_limit, pauses, pause_limit);
    u_events.set_credits(seed, credit_kind, window);
    start_case(name);
    send_case();
    final_checks(1'b1, 1'b1);
    print_rates(name);

    // once more with other pacing, unless the case leaves a body open
    if (u_events.model_open_count == 0) begin
      u_stream.set_pacing(seed + 1, gaps / 2, gap_limit + 4, pauses + 2, pause_limit + 100);
      u_events.set_credits(seed + 1, CREDITS_MIXED, (window > 4) ? 3 : 12);
      send_case();
      final_checks(1'b1, 1'b1);
      print_rates(name);
    end
  endtask

  // The slow and the fast body of the interleave case carry tags 5 and 6.
  // Each rate runs from the body's first beat accepted to its BODY_END.
  task automatic print_rates(input string name);
    string label [2] = '{"slow", "fast"};
    if (name != "interleave") begin
      return;
    end
    for (int index = 0; index < 2; index++) begin
      if (!u_events.figure_seen[5 + index]) begin
        fail($sformatf("the %s interleaved body did not end", label[index]));
      end
      $display("rate of the %s interleaved body: %0d bytes in %0d cycles, %0.1f bytes per kilocycle", label[index],
               u_events.figure_bytes[5 + index], u_events.figure_cycles[5 + index], u_events.figure_rate(5 + index));
    end
  endtask

  // ==========================================================================
  // Exact copy rate
  // ==========================================================================

  // Each body of the rate case is one fixed block, sent alone to one engine
  // and timed from its first beat accepted to its BODY_END event:
  //
  //   tag 1  1,200 literals of upper-case text, which holds no pattern byte
  //          and leaves the automaton at depth 0 after every byte
  //   tag 2  the same text with 1,024 more literals
  //   tag 3  tag 1 and then 32 copies of 258 bytes at distance 1024
  //   tag 4  tag 1 and then 64 such copies
  //   tag 5  tag 1 and then 64 copies at distances 1024 and 1040 in turn
  //   tag 6  24 dynamic blocks of five literals and a 3-byte copy at
  //          distance 1, whose distance code is 15 bits long
  //   tag 7  tag 6 with distance 5, whose code has the same length and
  //          one extra bit
  //
  // No latency from a beat to BODY_END or from a copy command to its first
  // step is specified, so each bound compares two bodies that differ only in
  // their last tokens. Literals go one per cycle, so tag 2 takes at most
  // 1,024 cycles more than tag 1. Each copy starts at depth 0 and its source
  // ends at depth 0, so rule 1 scans no head and rule 3 rescans no tail. The
  // 32 copies that tag 4 adds to tag 3 are 8,256 skipped bytes at 16 bytes
  // every two cycles, or 1,032 cycles, and their pairs are decoded while the
  // copies before them run. 8,256 is a whole number of words, so both bodies
  // end at the same lane. Tag 5 is printed only, because the specification
  // gives no cost for a copy whose distance differs from the one before.
  //
  // The bound of tags 6 and 7 comes from the decoder's rule (gusto-dpi
  // Specification, section 2.1): a pair takes three cycles, or two when
  // neither its length nor its distance carries extra bits. Length 3 and
  // distance 1 carry none, and distance 5 (code 4) carries one, which gives
  // tag 7 one more decoder cycle for each pair. The header and table build
  // at the start of each block let the copy unit finish the previous copy,
  // and the copies are 3 bytes at a distance under 16, which both bodies
  // scan in full at one byte a cycle. Tag 7 therefore takes at least
  // 24 x (3 - 2) cycles more than tag 6.
  task automatic send_tagged_body(input int tag, output logic [15:0] flow);
    logic [17:0] user;
    int          first;
    int          last;
    int          sent;
    first = -1;
    flow  = '0;
    foreach (u_events.case_bodies[entry]) begin
      if (int'(u_events.case_bodies[entry][39:32]) == tag) begin
        flow = u_events.case_bodies[entry][55:40];
      end
    end
    for (int index = 0; index < case_beats && first < 0; index++) begin
      user = u_stream.beat_user(index);
      if (user[16] && user[15:0] == flow) begin
        first = index;
      end
    end
    if (first < 0) begin
      fail($sformatf("the rate case has no body with tag %0d", tag));
    end
    last = first;
    user = u_stream.beat_user(last);
    while (!user[17]) begin
      last++;
      user = u_stream.beat_user(last);
    end
    u_stream.send(first, last, sent);
    while (u_events.pending_for(flow) > 0) begin
      core_cycles(1);
    end
  endtask

  task automatic run_copy_rate();
    logic [15:0] flow;
    longint      cycles [8];
    longint      bytes  [8];
    longint      pair_blocks;
    longint      pair_bound;
    longint      literal_bound;
    longint      copy_bound;
    localparam int PLAIN_PAIR_CYCLES = 2;
    localparam int EXTRA_PAIR_CYCLES = 3;
    u_stream.set_pacing(seed, 0, 0, 0, 0);
    u_events.set_credits(seed, CREDITS_EAGER, 64);
    start_case("rate");
    for (int engine = 0; engine < num_engines; engine++) begin
      fabric_cycles(1);
      enable_engines(32'd1 << engine);
      u_events.arm_case();
      core_cycles(1);
      for (int tag = 1; tag <= 7; tag++) begin
        send_tagged_body(tag, flow);
        if (u_events.last_engine[flow] != engine) begin
          fail($sformatf("rate body %0d ran on engine %0d with only engine %0d enabled", tag,
                         u_events.last_engine[flow], engine));
        end
        cycles[tag] = u_events.figure_cycles[tag];
        bytes[tag]  = u_events.figure_bytes[tag];
      end
      u_events.wait_all(QUIET_LIMIT);

      literal_bound = bytes[2] - bytes[1];
      copy_bound    = (bytes[4] - bytes[3]) / 8;
      $display("engine %0d: %0d literals in %0d cycles", engine, bytes[1], cycles[1]);
      $display("engine %0d: %0d more literals take %0d cycles more, bound %0d", engine, bytes[2] - bytes[1],
               cycles[2] - cycles[1], literal_bound);
      $display("engine %0d: %0d bytes of copies take %0d cycles more than the literals, %0d more than 16 bytes every two cycles",
               engine, bytes[3] - bytes[1], cycles[3] - cycles[1], cycles[3] - cycles[1] - (bytes[3] - bytes[1]) / 8);
      $display("engine %0d: %0d more bytes of copies take %0d cycles more, bound %0d", engine, bytes[4] - bytes[3],
               cycles[4] - cycles[3], copy_bound);
      $display("engine %0d: copies at two distances in turn take %0d cycles more than at one, %0.2f for each copy",
               engine, cycles[5] - cycles[4], real'(cycles[5] - cycles[4]) * 258.0 / real'(bytes[5] - bytes[1]));
      pair_blocks = bytes[6] / 8;
      pair_bound  = pair_blocks * (EXTRA_PAIR_CYCLES - PLAIN_PAIR_CYCLES);
      $display("engine %0d: %0d blocks of one pair take %0d cycles with plain distances, %0d with an extra bit, bound %0d more",
               engine, pair_blocks, cycles[6], cycles[7], pair_bound);
      if ((bytes[4] - bytes[3]) % 16 != 0 || bytes[5] != bytes[4] || bytes[6] % 8 != 0 || bytes[7] != bytes[6]) begin
        fail("the copy bodies of the rate case do not match their plan");
      end
      if (cycles[7] - cycles[6] < pair_bound) begin
        fail($sformatf("engine %0d: pairs without extra bits not decoded a cycle faster", engine));
      end
      if (cycles[2] - cycles[1] > literal_bound) begin
        fail($sformatf("engine %0d: literals slower than one per cycle", engine));
      end
      if (cycles[4] - cycles[3] > copy_bound) begin
        fail($sformatf("engine %0d: skipped copies slower than 16 bytes every two cycles", engine));
      end
    end
    check_scan_counts();
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Engine counts
  // ==========================================================================

  // The bodies of the scan case go one at a time to each engine alone. The
  // engine's BYTES, SCANNED and SKIPPED are read after its BODY_END has
  // left and before it takes the next body.
  task automatic check_scan_counts();
    logic [17:0] user;
    logic [31:0] bytes;
    logic [31:0] scanned;
    logic [31:0] skipped;
    int          last;
    int          body;
    int          sent;

    load_case("scan");
    u_events.load_counts(case_folder, case_bodies);
    enable_engines(32'h0);
    load_tables();
    for (int engine = 0; engine < num_engines; engine++) begin
      enable_engines(32'd1 << engine);
      u_events.arm_case();
      body = 0;
      for (int first = 0; first < case_beats; first = last + 1) begin
        user = u_stream.beat_user(first);
        if (!user[16]) begin
          fail($sformatf("beat %0d of the scan case does not start a body", first));
        end
        last = first;
        while (!user[17]) begin
          last++;
          user = u_stream.beat_user(last);
        end
        core_cycles(1);
        u_stream.send(first, last, sent);
        while (u_events.pending_for(user[15:0]) > 0) begin
          core_cycles(1);
        end
        fabric_cycles(1);
        u_ahb.read_word(engine_base(engine) + ENGINE_BYTES, bytes);
        u_ahb.read_word(engine_base(engine) + ENGINE_SCANNED, scanned);
        u_ahb.read_word(engine_base(engine) + ENGINE_SKIPPED, skipped);
        u_events.check_counts(body, engine, user[15:0], bytes, scanned, skipped, revision != "A");
        body++;
      end
      u_events.wait_all(QUIET_LIMIT);
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  localparam logic [15:0] PROBE_FLOW = 16'hFACE;

  // Reads during the reset give ERROR for core registers and 1 in
  // FABRIC_STATUS. The fabric side must see the release within three fabric
  // edges of core edge 2, so a read whose address phase comes one edge later
  // returns 0.
  int fabric_edge_at_core2 = -1;

  always @(posedge core_clk) begin
    if (core_rst_n && u_events.core_edge_count == 1) begin
      fabric_edge_at_core2 = u_ahb.fabric_edge_count;
    end
  end

  always @(negedge core_rst_n) begin
    fabric_edge_at_core2 = -1;
  end

  task automatic watch_core_release();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    int          after_core2;
    u_ahb.transfer(1'b0, ADDR_ENABLE, 3'd2, 32'h0, value, error, aborted);
    if (core_rst_n) begin
      fail("core reset too short to observe");
    end
    if (!error) begin
      fail("ENABLE read during a core reset got OKAY, expected ERROR");
    end
    forever begin
      u_ahb.transfer(1'b0, ADDR_FABRIC_STATUS, 3'd2, 32'h0, value, error, aborted);
      after_core2 = (fabric_edge_at_core2 < 0) ? -1 : u_ahb.address_edge - fabric_edge_at_core2;
      if (error || aborted) begin
        fail("FABRIC_STATUS read failed");
      end
      if (after_core2 <= 0 && !value[0]) begin
        fail($sformatf("FABRIC_STATUS reads 0 before core edge 2 (%0d fabric edges after it)", after_core2));
      end
      if (after_core2 >= 4 && value[0]) begin
        fail($sformatf("FABRIC_STATUS still reads 1 at fabric edge %0d after core edge 2", after_core2));
      end
      if (!value[0]) begin
        break;
      end
    end
    $display("fabric side sees the core release in a read %0d fabric edges after core edge 2", after_core2);
  endtask

  // A start beat is presented from the first cycle after the release, then
  // one more beat of its body. ENABLE is still 0, so the start must be
  // taken at core edge 5 and dropped with NO_ENGINE, and the second beat
  // dropped and counted in DROPPED_BEATS.
  task automatic probe_first_beat();
    logic taken;
    int   accepted_edge;
    u_stream.put_beat({2'b01, PROBE_FLOW}, 16'h0, 128'h0, taken);
    // put_beat returns shortly after the edge that took the beat
    accepted_edge = u_events.core_edge_count;
    if (!taken || accepted_edge != 5) begin
      fail($sformatf("first beat after the core reset accepted at core edge %0d, expected edge 5", accepted_edge));
    end
    u_stream.put_beat({2'b10, PROBE_FLOW}, 16'hFFFF, {8{16'h5A5A}}, taken);
    if (!taken) begin
      fail("second beat of the dropped body not taken");
    end
  endtask

  localparam logic [15:0] ENABLE_PROBE_FLOW = 16'h4F00;
  localparam int          ENABLE_PROBES     = 12;

  // The one-beat bodies at the end of the traffic case go back to back while
  // ENABLE is written. Each start meets ENABLE at 0 and is dropped, or at 1
  // and runs, and once one has run every later one must. The train stops
  // two bodies after the write has answered.
  task automatic enable_during_starts();
    int          first;
    int          sent;
    int          after_write;
    int          count;
    int          first_run;
    logic        written;
    logic [15:0] flow;
    longint      accepted [ENABLE_PROBES];
    longint      answered;
    int          indexes [$];

    first = case_beats - ENABLE_PROBES;
    if (u_stream.beat_user(first) != {2'b11, ENABLE_PROBE_FLOW}) begin
      fail("the traffic case must end with the one-beat bodies of the ENABLE probe");
    end
    written     = 1'b0;
    after_write = 0;
    count       = 0;
    answered    = 0;
    core_cycles(1);
    fork
      begin
        fabric_cycles(1);
        u_ahb.write_word(ADDR_ENABLE, all_engines);
        answered = u_events.cycle;
        written  = 1'b1;
      end
      while (after_write < 2) begin
        if (count == ENABLE_PROBES) begin
          fail("ENABLE write still unanswered after the last probe body");
        end
        flow = ENABLE_PROBE_FLOW + 16'(count);
        if (!body_events(flow)) begin
          fail($sformatf("probe body of flow 0x%04h has no events", flow));
        end
        u_events.expect_or_drop(flow, slice_events);
        indexes = '{first + count};
        u_stream.send_list(indexes, sent);
        accepted[count] = u_events.cycle;
        count++;
        if (written) begin
          after_write++;
        end
      end
    join
    u_events.starts_dropped = 1'b0;
    u_events.wait_all(QUIET_LIMIT);

    first_run = -1;
    for (int probe = 0; probe < count; probe++) begin
      flow = ENABLE_PROBE_FLOW + 16'(probe);
      if (!u_events.was_dropped.exists(flow)) begin
        fail($sformatf("no event for probe body of flow 0x%04h", flow));
      end
      if (!u_events.was_dropped[flow] && first_run < 0) begin
        first_run = probe;
      end
      if (u_events.was_dropped[flow] && first_run >= 0) begin
        fail($sformatf("probe start %0d dropped after start %0d ran", probe, first_run));
      end
      if (u_events.was_dropped[flow] && accepted[probe] > answered) begin
        fail($sformatf("probe start %0d dropped after the ENABLE write answered", probe));
      end
    end
    if (u_events.last_engine[ENABLE_PROBE_FLOW + 16'(first_run)] != 0) begin
      fail("first body after ENABLE did not run on engine 0");
    end
    $display("ENABLE probe: %0d starts dropped, the first to run taken at cycle %0d, %0d cycles after the last dropped start, write answered at cycle %0d",
             first_run, accepted[first_run], (first_run > 0) ? accepted[first_run] - accepted[first_run - 1] : -1,
             answered);
  endtask

  task automatic run_core_reset();
    int sent;
    int cut_at;
    int credit_edges;
    u_stream.set_pacing(seed, 10, 3, 0, 0);
    u_events.set_credits(seed, CREDITS_MIXED, 8);
    start_case("traffic");

    // first pass, cut by the reset
    u_events.arm_case();
    cut_at = case_beats / 4 + random_below(case_beats / 2 + 1);
    core_cycles(1);
    fork
      u_stream.send(0, case_beats - 1, sent);
      begin
        wait (u_stream.beats_accepted >= cut_at);
        core_cycles(random_below(8));
        u_events.pattern = CREDITS_ALWAYS;
        // assert the reset in a cycle whose beat would be taken at the next edge
        do begin
          @(posedge core_clk);
          #(core_period_ns * 0.05);
        end while (!(s_axis_tvalid && s_axis_tready));
        pulse_core_reset_with_checks();
      end
    join
    $display("core reset after %0d beats; %0d expected events of cut bodies forgotten", sent, forgotten);

    u_events.wait_all(QUIET_LIMIT);
    core_cycles(8);
    credit_edges = u_events.credits_counted;
    if (credit_edges != 23) begin
      fail($sformatf("bench counted %0d credits at edges 3 to 25", credit_edges));
    end
    fabric_cycles(1);
    u_ahb.check_word(ADDR_CREDITS, 32'(credit_edges - u_events.events_seen), "CREDITS after the core reset");
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE after the core reset");

    // first starts while ENABLE is written
    u_events.set_credits(seed, CREDITS_EAGER, 16);
    enable_during_starts();

    // second pass, whole case
    u_events.set_credits(seed + 1, CREDITS_MIXED, 8);
    send_case();
    final_checks(1'b1, 1'b1);

    // a core reset while every engine is idle and its gate closed
    quiet_core_reset();
  endtask

  // Every core-domain register must read 0 after the reset, also in an
  // engine whose gate was closed throughout, and the first starts after
  // ENABLE must run on engines that have seen the reset end.
  task automatic quiet_core_reset();
    u_events.set_credits(seed + 2, CREDITS_EAGER, 16);
    core_cycles(20);
    fork
      pulse_core_reset(1'b0);
      begin
        wait (!core_rst_n);
        u_events.expect_event({4'h2, 2'd3, PROBE_FLOW, 4'd7, 12'd0, 26'd0});
        wait (core_rst_n);
        probe_first_beat();
      end
    join
    u_events.wait_all(QUIET_LIMIT);
    fabric_cycles(1);
    wait_core_visible();
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE after a quiet core reset");
    u_ahb.check_word(ADDR_STATUS, 32'h0, "STATUS after a quiet core reset");
    u_ahb.check_word(ADDR_NO_ENGINE, 32'h1, "NO_ENGINE after a quiet core reset");
    u_ahb.check_word(ADDR_DROPPED, 32'h1, "DROPPED_BEATS after a quiet core reset");
    for (int engine = 0; engine < num_engines; engine++) begin
      for (int offset = 0; offset <= 16'h14; offset += 4) begin
        u_ahb.check_word(engine_base(engine) + 16'(offset), 32'h0,
                         $sformatf("engine %0d register 0x%02h after a quiet core reset", engine, offset));
      end
    end
    enable_during_starts();
    final_checks(1'b1, 1'b1);
  endtask

  int forgotten = 0;

  task automatic pulse_core_reset_with_checks();
    fork
      pulse_core_reset(1'b1);
      begin
        wait (!core_rst_n);
        u_events.forget_all(forgotten);
        u_events.expect_event({4'h2, 2'd3, PROBE_FLOW, 4'd7, 12'd0, 26'd0});
        watch_core_release();
      end
      begin
        wait (!core_rst_n);
        wait (core_rst_n);
        probe_first_beat();
      end
      // credits in every cycle from the reset through core edge 25, of
      // which edges 3 to 25 count
      begin
        wait (!core_rst_n);
        wait (core_rst_n && u_events.core_edge_count >= 24);
        u_events.pattern = CREDITS_OFF;
      end
    join
  endtask

  // ==========================================================================
  // Fabric reset
  // ==========================================================================

  // Starts one ENABLE access and asserts the fabric reset cut_edge fabric
  // edges after its address phase. The access must then have happened once
  // with its own data or not at all.
  task automatic cut_access(input logic write, input int cut_edge, input logic [31:0] previous,
                            input logic [31:0] written, output logic [31:0] result);
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic [31:0] second;
    realtime     asserted_at;
    fork
      u_ahb.transfer(write, ADDR_ENABLE, 3'd2, written, value, error, aborted);
      begin
        if (cut_edge >= 0) begin
          @(posedge fabric_clk);
        end
        repeat (cut_edge) begin
          @(posedge fabric_clk);
        end
        #(fabric_period_ns * random_fraction());
        fabric_rst_n = 1'b0;
        asserted_at  = $realtime;
      end
    join
    if (fabric_rst_n) begin
      wait (!fabric_rst_n);
    end
    hold_minimum(asserted_at);
    @(posedge fabric_clk);
    #(fabric_period_ns * random_fraction());
    fabric_rst_n = 1'b1;

    // access with its address phase at fabric edge 3
    u_ahb.wait_edge_count(2);
    u_ahb.transfer(1'b0, ADDR_ENABLE, 3'd2, 32'h0, result, error, aborted);
    if (u_ahb.address_edge != 3) begin
      fail($sformatf("bench put the first access at fabric edge %0d", u_ahb.address_edge));
    end
    if (error || aborted) begin
      fail($sformatf("ENABLE read at fabric edge 3 after a fabric reset got %s", aborted ? "cut" : "ERROR"));
    end
    if (result !== previous && !(write && result === (written & all_engines))) begin
      fail($sformatf("%s cut at fabric edge %0d: ENABLE reads 0x%08h, expected 0x%08h%s", write ? "write" : "read",
                     cut_edge, result, previous, write ? $sformatf(" or 0x%08h", written & all_engines) : ""));
    end
    core_cycles(40);
    fabric_cycles(1);
    u_ahb.read_word(ADDR_ENABLE, second);
    if (second !== result) begin
      fail($sformatf("ENABLE changed from 0x%08h to 0x%08h after a cut %s", result, second, write ? "write" : "read"));
    end
  endtask

  task automatic run_fabric_reset();
    logic [31:0] value;
    logic [31:0] current;
    logic [31:0] written;
    logic        error;
    logic        aborted;
    int          handshake;
    int          started;
    int          sent;
    int          done_count;
    int          cut_count;

    load_case("traffic");
    power_on();

    // length of one core register write, in fabric cycles
    u_ahb.write_word(ADDR_ENABLE, 32'h5);
    started = u_ahb.fabric_edge_count;
    u_ahb.write_word(ADDR_ENABLE, 32'h5);
    handshake = u_ahb.fabric_edge_count - started;
    $display("core register write takes %0d fabric cycles", handshake);
    current = 32'h5 & all_engines;

    // a reset in every fabric cycle of a write and of a read
    done_count = 0;
    cut_count  = 0;
    for (int cut_edge = -1; cut_edge <= handshake + 1; cut_edge++) begin
      written = current ^ all_engines;
      cut_access(1'b1, cut_edge, current, written, value);
      if (value === current) begin
        cut_count++;
      end else begin
        done_count++;
      end
      current = value;
    end
    $display("writes cut by a fabric reset: %0d done, %0d not done", done_count, cut_count);
    for (int cut_edge = -1; cut_edge <= handshake + 1; cut_edge++) begin
      cut_access(1'b0, cut_edge, current, 32'h0, value);
    end

    // an address phase at fabric edge 2 is ignored
    pulse_fabric_reset();
    u_ahb.wait_edge_count(1);
    u_ahb.transfer(1'b1, ADDR_ENABLE, 3'd2, current ^ all_engines, value, error, aborted);
    if (u_ahb.address_edge != 2) begin
      fail($sformatf("bench put the early access at fabric edge %0d", u_ahb.address_edge));
    end
    u_ahb.check_word(ADDR_ENABLE, current, "ENABLE after a write at fabric edge 2");
    u_ahb.check_word(ADDR_ID, ID_VALUE, "ID");

    // traffic with a fabric reset in mid-stream; the core domain carries on
    u_ahb.write_word(ADDR_ENABLE, 32'h0);
    load_tables();
    enable_engines(all_engines);
    u_stream.set_pacing(seed, 20, 4, 2, 200);
    u_events.set_credits(seed, CREDITS_MIXED, 16);
    u_events.arm_case();
    core_cycles(1);
    fork
      u_stream.send(0, case_beats - 1, sent);
      begin
        wait (u_stream.beats_accepted >= case_beats / 2);
        pulse_fabric_reset();
        u_ahb.wait_edge_count(2);
        u_ahb.check_word(ADDR_ENABLE, all_engines, "ENABLE after a fabric reset in mid-traffic");
      end
    join
    u_events.wait_all(QUIET_LIMIT);
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================

  logic register_noise = 1'b0;

  // Reads anywhere and ENABLE writes. Class map and table writes are left
  // out, since those must survive the resets.
  task automatic random_register_activity();
    logic [31:0] value;
    logic        error;
    logic        aborted;
    logic [15:0] address;
    logic [15:0] picks [8];
    picks = '{ADDR_ID, ADDR_STATUS, ADDR_CREDITS, ADDR_EVENTS, ADDR_CLASS_MAP + 16'h20, ADDR_ENGINE + 16'h0104,
               ADDR_TABLE, 16'h0118};
    while (register_noise) begin
      if (!fabric_rst_n) begin
        @(posedge fabric_clk);
        continue;
      end
      address = picks[random_below(8)];
      if (random_below(4) == 0) begin
        u_ahb.transfer(1'b1, ADDR_ENABLE, 3'd2, 32'(random_below(8)), value, error, aborted);
      end else begin
        u_ahb.transfer(1'b0, address, random_below(6) == 0 ? 3'd1 : 3'd2, 32'h0, value, error, aborted);
      end
      fabric_cycles(random_below(4));
    end
  endtask

  task automatic run_both_resets();
    int sent;
    int dropped;
    int reset_at;
    u_stream.set_pacing(seed, 15, 4, 0, 0);
    u_events.set_credits(seed, CREDITS_MIXED, 6);
    start_case("traffic");

    // random start state: events are counted, not compared
    u_events.compare_events = 1'b0;
    reset_at = 200 + random_below(3000);
    register_noise = 1'b1;
    fork
      begin
        core_cycles(1);
        u_stream.send(0, case_beats - 1, sent);
      end
      random_register_activity();
      begin
        core_cycles(reset_at);
        fork
          pulse_both_resets();
          begin
            wait (!core_rst_n);
            register_noise = 1'b0;
          end
        join
      end
    join
    $display("both resets at core cycle %0d of the traffic, after %0d beats", reset_at, sent);

    // clean run on the retained tables
    u_events.forget_all(dropped);
    u_events.compare_events = 1'b1;
    u_ahb.wait_edge_count(2);
    wait_core_visible();
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE after the resets");
    u_ahb.check_word(ADDR_EVENTS, 32'h0, "EVENTS after the resets");
    enable_engines(all_engines);
    u_events.set_credits(seed + 7, CREDITS_MIXED, 6);
    send_case();
    final_checks(1'b1, 1'b1);
    run_shift_mode();
  endtask

  // ==========================================================================
  // Shift mode
  // ==========================================================================

  // Shift mode holds scan_en and test_mode at 1 (Integration Notes, section
  // 7.2). The chains are stitched in the layout, and the bench stays outside
  // the design, so the clock gates themselves are checked by the own proofs
  // of make formal. Here the idle engines sit in shift mode with their gates
  // held open, and functional mode returns with a release of both resets.
  // Both resets are held through shift mode, because a netlist shifts its
  // chains through the port registers, and the reset keeps those ports
  // quiet. Shifting overwrites every scanned flop, so the class map and
  // table are loaded again before the traffic case runs once more. The RTL
  // has no timing, so the functional clocks stand in for the 10 ns shift
  // clock.
  localparam int SHIFT_CYCLES = 64;

  task automatic run_shift_mode();
    int      dropped;
    realtime asserted_at;
    core_cycles(16);
    #(core_period_ns * random_fraction());
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    asserted_at  = $realtime;
    core_cycles(4);
    @(negedge core_clk);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    core_cycles(SHIFT_CYCLES);
    @(negedge core_clk);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    core_cycles(4);
    hold_minimum(asserted_at);
    #(core_period_ns * random_fraction());
    fabric_rst_n = 1'b1;
    #(core_period_ns * random_fraction());
    core_rst_n = 1'b1;

    u_events.forget_all(dropped);
    u_ahb.wait_edge_count(2);
    wait_core_visible();
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE after shift mode");
    fabric_cycles(1);
    load_tables();
    enable_engines(all_engines);
    u_events.set_credits(seed + 9, CREDITS_MIXED, 6);
    send_case();
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Directed bodies
  // ==========================================================================

  // Raw DEFLATE bodies written out of the case generator's encoder and
  // checked against zlib when they were made:
  //
  //   long   one dynamic block whose literal/length code gives A to L the
  //          lengths 1 to 12, and the end of block and symbol 265 the two
  //          13-bit codes. Symbol 265 (lengths 11 and 12) thus takes the
  //          first 13-bit code past those without extra bits. A, a copy of
  //          11 at distance 1, B, a copy of 12 at distance 1, then C to L:
  //          35 bytes.
  //   plain  eight dynamic blocks of K L M N O and a copy of 3 at distance
  //          1. Distance codes 1 to 3 and 5 to 11 have the lengths 1 to 10,
  //          so codes 0 and 4 are 11 bits long: 64 bytes.
  //   extra  the same with distance 5, code 4 and its one extra bit.
  //   copy   one fixed block: 40 x, "cdxxxxxx", 32 x and "ab" as literals,
  //          then a copy of 40 at distance 42. "abcd" ends at byte 83, the
  //          copy's second byte, and its source bytes carry no flag: 122
  //          bytes.
  localparam string BODY_LONG  = "4dc1c1812449926531daf0bea87964f5f04fcf5e17f0ffe9ffb77bdfefefdf7ffffbbfff07";
  localparam string BODY_PLAIN = {
    "0ccb898124c911034101f1e9af0d9ce66064f5ecc9e9f8df19961303499223068202e2d35f1b38cdc1c8ead993d3f1bf",
    "332c27069224470c0405c4a7bf36709a8391d5b327a7e37f67584e0c24498e18080a884f7f6de0340723ab674f4ec7ff",
    "ceb09c1848921c311014109ffedac0690e4656cf9e9c8eff9d613931902439622028203efdb581d31c8cac9e3d391dff",
    "3bc37262204972c44050407cfa6b03a73918593d7b723afef786e5c44092e48881a080f8f4d7064e7330b27af6e474fc",
    "ef"};
  localparam string BODY_EXTRA = {
    "0ccb898124c911034101f1e9af0d9ce66064f5ecc9e9f8bf332c27069224470c0405c4a7bf36709a8391d5b327a7e3ff",
    "ceb09c1848921c311014109ffedac0690e4656cf9e9c8eff3bc37262204972c44050407cfa6b03a73918593d7b723afe",
    "ef0ccb898124c911034101f1e9af0d9ce66064f5ecc9e9f8bf332c27069224470c0405c4a7bf36709a8391d5b327a7e3",
    "ffceb09c1848921c311014109ffedac0690e4656cf9e9c8eff7bc37262204972c44050407cfa6b03a73918593d7b723a",
    "feef"};
  localparam string BODY_COPY  = {
    "aba8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8484ea9a8a8a8a8a8",
    "a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8a8484c22562500"};

  localparam logic [15:0] DIRECTED_FLOW = 16'hD1E0;
  localparam logic [15:0] PATTERN_ID    = 16'h0ABC;
  localparam int          PAIR_BLOCKS   = 8;

  // One pattern, "abcd", with classes 1 to 4 for a to d. Every state goes
  // to state 1 on a, and state s to s + 1 on the next pattern byte.
  function automatic logic [255:0] pattern_row(input int state);
    logic [255:0] row;
    row = '0;
    row[8 +: 8] = 8'd1;
    if (state >= 1 && state <= 3) begin
      row[8 * (state + 1) +: 8] = 8'(state + 1);
    end
    row[224 +: 6] = 6'(state);
    if (state == 4) begin
      row[230]      = 1'b1;
      row[231 +: 16] = PATTERN_ID;
    end
    return row;
  endfunction

  task automatic load_pattern_table();
    logic [255:0] row;
    for (int word = 0; word < 64; word++) begin
      u_ahb.write_word(ADDR_CLASS_MAP + 16'(4 * word), (word == 24) ? 32'h0302_0100 : (word == 25) ? 32'h4 : 32'h0);
    end
    for (int state = 0; state <= 4; state++) begin
      row = pattern_row(state);
      for (int word = 0; word < 8; word++) begin
        u_ahb.write_word(ADDR_TABLE + 16'(32 * state + 4 * word), row[32 * word +: 32]);
      end
    end
  endtask

  // Sends the body in beats of 16 bytes and returns the cycle in which its
  // first beat was taken.
  task automatic send_hex_body(input logic [15:0] flow, input string text, output longint first_taken);
    logic [7:0]   bytes [$];
    logic [127:0] data;
    logic [15:0]  keep;
    logic         taken;
    int           value;
    for (int index = 0; index + 1 < text.len(); index += 2) begin
      void'($sscanf(text.substr(index, index + 1), "%h", value));
      bytes.push_back(8'(value));
    end
    for (int first = 0; first < bytes.size(); first += 16) begin
      data = '0;
      keep = '0;
      for (int lane = 0; lane < 16 && first + lane < bytes.size(); lane++) begin
        data[8 * lane +: 8] = bytes[first + lane];
        keep[lane]          = 1'b1;
      end
      u_stream.put_beat({first + 16 >= bytes.size(), first == 0, flow}, keep, data, taken);
      if (!taken) begin
        fail($sformatf("beat %0d of directed flow 0x%04h not taken", first / 16, flow));
      end
      if (first == 0) begin
        first_taken = u_events.cycle;
      end
    end
  endtask

  task automatic run_hex_body(input logic [15:0] flow, input string text, input int match_count, input int bytes,
                              output longint cycles);
    longint first_taken;
    if (match_count > 0) begin
      u_events.expect_event({4'h1, 2'd0, flow, PATTERN_ID, 26'd83});
    end
    u_events.expect_event({4'h3, 2'd0, flow, 16'(match_count), 26'(bytes)});
    core_cycles(1);
    send_hex_body(flow, text, first_taken);
    while (u_events.pending_for(flow) > 0) begin
      core_cycles(1);
    end
    cycles = u_events.cycle - first_taken;
  endtask

  // A length code right after the codes without extra bits must still read
  // its extra bit, a distance code of 11 bits is decoded like a
  // shorter one, and a pair whose distance has an extra bit takes one cycle
  // more than a plain pair (gusto-dpi Specification, section 2.1). A match
  // whose string starts before a skippable copy and ends in the copy's
  // second byte is reported (Interface Specification, section 5.3).
  task automatic run_directed_bodies();
    longint cycles;
    longint plain;
    longint extra;
    u_events.set_credits(seed, CREDITS_EAGER, 64);
    fabric_cycles(1);
    enable_engines(32'h0);
    load_pattern_table();
    for (int engine = 0; engine < num_engines; engine++) begin
      fabric_cycles(1);
      enable_engines(32'd1 << engine);
      run_hex_body(DIRECTED_FLOW, BODY_LONG, 0, 35, cycles);
      run_hex_body(DIRECTED_FLOW + 16'd1, BODY_COPY, 1, 122, cycles);
      run_hex_body(DIRECTED_FLOW + 16'd2, BODY_PLAIN, 0, 8 * PAIR_BLOCKS, plain);
      run_hex_body(DIRECTED_FLOW + 16'd3, BODY_EXTRA, 0, 8 * PAIR_BLOCKS, extra);
      $display("engine %0d: %0d blocks with an 11-bit distance code take %0d cycles plain, %0d with an extra bit",
               engine, PAIR_BLOCKS, plain, extra);
      if (extra - plain < PAIR_BLOCKS) begin
        fail($sformatf("engine %0d: pairs with 11-bit distance codes and no extra bits not decoded a cycle faster",
                       engine));
      end
      if (u_events.last_engine[DIRECTED_FLOW + 16'd3] != engine) begin
        fail($sformatf("directed bodies ran on engine %0d with only engine %0d enabled",
                       u_events.last_engine[DIRECTED_FLOW + 16'd3], engine));
      end
    end
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  int          slice_beats [$];
  logic [15:0] slice_flow  = '0;
  logic [63:0] slice_events [$];
  int          slice_bytes = 0;

  // The first body of a flow that ends normally: its own beats, taken out of
  // the interleaved stream, and its events up to its BODY_END.
  task automatic find_first_body();
    logic [17:0] user;
    logic        tried [int];
    for (int first = 0; first < case_beats; first++) begin
      user = u_stream.beat_user(first);
      if (!user[16] || tried.exists(user[15:0])) begin
        continue;
      end
      tried[user[15:0]] = 1'b1;
      if (body_events(user[15:0]) && body_beats(first)) begin
        $display("body for the register run: flow 0x%04h, %0d beats from beat %0d, %0d events, %0d bytes",
                 slice_flow, slice_beats.size(), first, slice_events.size(), slice_bytes);
        return;
      end
    end
    fail("no body in the case ends normally");
  endtask

  function automatic logic body_events(input logic [15:0] flow);
    logic [63:0] word;
    slice_flow = flow;
    slice_events.delete();
    for (int index = 0; index < case_events; index++) begin
      word = u_events.case_events[index];
      if (word[57:42] == flow) begin
        if (word[63:60] == 4'h2 && (word[41:38] == 4'd6 || word[41:38] == 4'd7)) begin
          return 1'b0;
        end
        slice_events.push_back(word);
        if (word[63:60] == 4'h3) begin
          slice_bytes = int'(word[25:0]);
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic logic body_beats(input int first);
    logic [17:0] user;
    slice_beats.delete();
    slice_beats.push_back(first);
    user = u_stream.beat_user(first);
    if (user[17]) begin
      return 1'b1;
    end
    for (int index = first + 1; index < case_beats; index++) begin
      user = u_stream.beat_user(index);
      if (user[15:0] == slice_flow) begin
        if (user[16]) begin
          return 1'b0;
        end
        slice_beats.push_back(index);
        if (user[17]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic send_slice(input int first, input int last);
    int indexes [$];
    int sent;
    indexes = slice_beats[first:last];
    u_stream.send_list(indexes, sent);
    if (sent != last - first + 1) begin
      fail("body cut while sending");
    end
  endtask

  // The body on one enabled engine: its events must come from that engine.
  task automatic body_on_engine(input int engine);
    enable_engines(32'd1 << engine);
    foreach (slice_events[index]) begin
      u_events.expect_event(slice_events[index]);
    end
    core_cycles(1);
    send_slice(0, slice_beats.size() - 1);
    u_events.wait_all(QUIET_LIMIT);
    if (u_events.last_engine[slice_flow] != engine) begin
      fail($sformatf("body ran on engine %0d with only engine %0d enabled", u_events.last_engine[slice_flow], engine));
    end
    core_cycles(20);
    fabric_cycles(1);
    u_ahb.check_word(engine_base(engine) + ENGINE_BYTES, 32'(slice_bytes),
                     $sformatf("engine %0d BYTES", engine));
  endtask

  task automatic body_on_engine_set(input logic [31:0] mask, input int engine);
    fabric_cycles(1);
    enable_engines(mask);
    foreach (slice_events[index]) begin
      u_events.expect_event(slice_events[index]);
    end
    core_cycles(1);
    send_slice(0, slice_beats.size() - 1);
    u_events.wait_all(QUIET_LIMIT);
    if (u_events.last_engine[slice_flow] != engine) begin
      fail($sformatf("body ran on engine %0d with ENABLE 0x%0h, expected engine %0d", u_events.last_engine[slice_flow],
                     mask, engine));
    end
  endtask

  task automatic check_error_responses();
    logic [15:0] unmapped [$];
    logic [15:0] addresses [];
    logic [31:0] values [];
    logic        errors [];

    // sizes and alignment
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        u_ahb.expect_error(1'b0, ADDR_ID, 3'(size), "size");
        u_ahb.expect_error(1'b1, ADDR_ENABLE, 3'(size), "size");
      end
    end
    u_ahb.expect_error(1'b0, ADDR_ID + 16'h1, 3'd2, "unaligned");
    u_ahb.expect_error(1'b0, ADDR_ENABLE + 16'h2, 3'd2, "unaligned");
    u_ahb.expect_error(1'b1, ADDR_ENABLE + 16'h3, 3'd2, "unaligned");
    u_ahb.expect_error(1'b1, ADDR_CLASS_MAP + 16'h1, 3'd2, "unaligned");

    // unmapped
    unmapped = '{16'h0008, 16'h00FC, 16'h0118, 16'h0200, 16'h03FC, 16'h0500, 16'h1000, 16'h2018, 16'h20FC,
                 16'h2118, 16'h2218, 16'h2300, 16'h2304, 16'h2400, 16'h3000, 16'h7FFC, 16'hA000, 16'hFFFC};
    unmapped.push_back(engine_base(num_engines));
    unmapped.push_back(engine_base(num_engines) + ENGINE_BYTES);
    foreach (unmapped[index]) begin
      u_ahb.expect_error(1'b0, unmapped[index], 3'd2, "unmapped");
      u_ahb.expect_error(1'b1, unmapped[index], 3'd2, "unmapped");
    end
    u_ahb.expect_error(1'b0, ADDR_TABLE, 3'd2, "TABLE read");
    u_ahb.expect_error(1'b0, ADDR_TABLE + 16'h1FFC, 3'd2, "TABLE read");

    // back-to-back reads with an ERROR and wait states among them
    addresses = '{ADDR_ID, ADDR_ENABLE, 16'h0118, ADDR_ID, ADDR_STATUS, ADDR_FABRIC_STATUS, ADDR_TABLE, ADDR_ID};
    u_ahb.read_burst(addresses, values, errors);
    if (errors[0] || values[0] != ID_VALUE || errors[1] || errors[3] || values[3] != ID_VALUE || errors[4]
        || errors[5] || values[5] != 32'h0 || errors[7] || values[7] != ID_VALUE || !errors[2] || !errors[6]) begin
      foreach (addresses[index]) begin
        $display("  burst 0x%04h: data 0x%08h error %0b", addresses[index], values[index], errors[index]);
      end
      fail("back-to-back reads answered wrongly");
    end
  endtask

  // A CLASS_MAP write that meets the end of the last busy engine is either
  // refused or performed: ERROR must leave the word unchanged and OKAY must
  // write it. Engine 0 is disabled with its body open, its end beat is sent,
  // and each try starts the write one core cycle later around the drain that
  // the first try measures on the event port.
  //
  // Each switch between beats and bus transfers first waits for an edge of
  // its own clock. A task that starts just after an edge of the other clock
  // can otherwise drive its inputs in the instant of its own edge, where the
  // design and the task may see them in different cycles.
  task automatic check_write_at_drain();
    localparam int WORD  = 9;
    localparam int TRIES = 28;
    logic [15:0] address;
    logic [31:0] original;
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    int          last;
    int          ends;
    int          drain;
    int          refused;
    int          taken;

    address  = ADDR_CLASS_MAP + 16'(4 * WORD);
    original = class_map_word(WORD);
    last     = slice_beats.size() - 1;
    drain    = 0;
    refused  = 0;
    taken    = 0;
    for (int attempt = -1; attempt < TRIES; attempt++) begin
      fabric_cycles(1);
      enable_engines(32'h1);
      foreach (slice_events[index]) begin
        u_events.expect_event(slice_events[index]);
      end
      core_cycles(1);
      send_slice(0, last - 1);
      fabric_cycles(1);
      u_ahb.write_word(ADDR_ENABLE, 32'h0);
      core_cycles(100);
      ends = u_events.body_ends_seen;
      send_slice(last, last);

      if (attempt < 0) begin
        while (u_events.body_ends_seen == ends) begin
          core_cycles(1);
          drain++;
          if (drain > QUIET_LIMIT) begin
            fail("no BODY_END after the end beat of the drain body");
          end
        end
      end else begin
        core_cycles((drain > TRIES - attempt) ? drain - TRIES + attempt : 0);
        written = original ^ {4{3'b000, 5'(attempt + 1)}};
        fabric_cycles(1);
        u_ahb.transfer(1'b1, address, 3'd2, written, unused, error, aborted);
        if (aborted) begin
          fail("CLASS_MAP write at the drain cut by a fabric reset");
        end
        u_events.wait_all(QUIET_LIMIT);
        core_cycles(20);
        fabric_cycles(1);
        u_ahb.read_word(address, value);
        if (value !== (error ? original : written)) begin
          fail($sformatf("CLASS_MAP word %0d reads 0x%08h after a write of 0x%08h at the drain that got %s", WORD, value,
                         written, error ? "ERROR" : "OKAY"));
        end
        if (error) begin
          refused++;
        end else begin
          taken++;
          u_ahb.write_word(address, original);
        end
      end
      u_events.wait_all(QUIET_LIMIT);
    end

    if (refused == 0 || taken == 0) begin
      fail($sformatf("the writes around the drain were %0d refused and %0d taken, so none met it", refused, taken));
    end
    $display("writes at the drain, %0d cycles after the end beat: %0d refused, %0d taken", drain, refused, taken);
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] saved;
    int          dropped_expected;
    int          half;
    logic        taken;

    load_case("traffic");
    u_events.set_credits(seed, CREDITS_EAGER, 4);
    power_on();

    // reset values
    u_ahb.check_word(ADDR_ID, ID_VALUE, "ID");
    u_ahb.check_word(ADDR_FABRIC_STATUS, 32'h0, "FABRIC_STATUS");
    u_ahb.check_word(ADDR_ENABLE, 32'h0, "ENABLE");
    u_ahb.check_word(ADDR_STATUS, 32'h0, "STATUS");
    u_ahb.check_word(ADDR_DROPPED, 32'h0, "DROPPED_BEATS");
    u_ahb.check_word(ADDR_NO_ENGINE, 32'h0, "NO_ENGINE");
    u_ahb.check_word(ADDR_EVENTS, 32'h0, "EVENTS");
    u_ahb.check_word(ADDR_CREDITS, 32'(u_events.outstanding()), "CREDITS with no events sent");
    for (int engine = 0; engine < num_engines; engine++) begin
      for (int offset = 0; offset <= 16'h14; offset += 4) begin
        u_ahb.check_word(engine_base(engine) + 16'(offset), 32'h0,
                         $sformatf("engine %0d register 0x%02h", engine, offset));
      end
    end
    check_error_responses();

    // read-only and writable bits
    u_ahb.write_word(ADDR_ENABLE, 32'hFFFF_FFFF);
    u_ahb.check_word(ADDR_ENABLE, all_engines, "ENABLE after writing all ones");
    u_ahb.check_word(ADDR_STATUS, 32'h0, "STATUS with idle engines enabled");

    // class map and table writes are refused while an engine is enabled
    u_ahb.expect_error(1'b1, ADDR_CLASS_MAP, 3'd2, "CLASS_MAP write while enabled");
    u_ahb.expect_error(1'b1, ADDR_TABLE + 16'h1C, 3'd2, "TABLE write while enabled");
    u_ahb.write_word(ADDR_ENABLE, 32'h2);
    u_ahb.expect_error(1'b1, ADDR_CLASS_MAP + 16'h4, 3'd2, "CLASS_MAP write while engine 1 is enabled");
    u_ahb.write_word(ADDR_ENABLE, 32'h0);

    // class map round trip
    load_tables();
    for (int word = 0; word < 64; word++) begin
      u_ahb.check_word(ADDR_CLASS_MAP + 16'(4 * word), class_map_word(word), $sformatf("CLASS_MAP word %0d", word));
    end

    // refused table writes change nothing, which the later bodies show
    enable_engines(all_engines);
    for (int word = 0; word < 8; word++) begin
      u_ahb.expect_error(1'b1, ADDR_TABLE + 16'(4 * word), 3'd2, "TABLE write while enabled");
    end
    u_ahb.expect_error(1'b1, ADDR_CLASS_MAP + 16'h8, 3'd2, "CLASS_MAP write while enabled");

    // a body on each engine alone
    find_first_body();
    dropped_expected = 0;
    for (int engine = num_engines - 1; engine >= 0; engine--) begin
      body_on_engine(engine);
    end

    // the lowest-numbered enabled idle engine takes a start
    body_on_engine_set(32'h6, 1);
    body_on_engine_set(32'h5, 0);

    // the only enabled engine holds a body open: another start is dropped
    if (slice_beats.size() < 2) begin
      fail("the register run needs a body of two beats or more");
    end
    fabric_cycles(1);
    enable_engines(32'h1);
    foreach (slice_events[index]) begin
      u_events.expect_event(slice_events[index]);
    end
    core_cycles(1);
    send_slice(0, 0);
    u_events.expect_event({4'h2, 2'd3, 16'hB0D1, 4'd7, 12'd0, 26'd0});
    u_stream.put_beat({2'b01, 16'hB0D1}, 16'h0, 128'h0, taken);
    u_stream.put_beat({2'b10, 16'hB0D1}, 16'h0, 128'h0, taken);
    dropped_expected++;
    send_slice(1, slice_beats.size() - 1);
    u_events.wait_all(QUIET_LIMIT);

    // no engine enabled: the start is dropped and the rest counted
    fabric_cycles(1);
    enable_engines(32'h0);
    u_events.expect_event({4'h2, 2'd3, slice_flow, 4'd7, 12'd0, 26'd0});
    core_cycles(1);
    send_slice(0, slice_beats.size() - 1);
    dropped_expected += slice_beats.size() - 1;
    u_events.wait_all(QUIET_LIMIT);

    // beats of a flow that no engine holds open
    fabric_cycles(1);
    enable_engines(all_engines);
    core_cycles(1);
    for (int index = 0; index < 3; index++) begin
      u_stream.put_beat({2'b00, 16'hD00D}, 16'hFFFF, {8{16'hA5A5}}, taken);
      dropped_expected++;
    end
    u_stream.put_beat({2'b10, 16'hD00D}, 16'h0, 128'h0, taken);
    dropped_expected++;
    core_cycles(20);
    fabric_cycles(1);
    u_ahb.check_word(ADDR_DROPPED, 32'(dropped_expected), "DROPPED_BEATS");
    u_ahb.check_word(ADDR_NO_ENGINE, 32'h2, "NO_ENGINE");

    // disabling an engine that holds a body only blocks new starts
    enable_engines(32'h1);
    half = (slice_beats.size() - 1) / 2;
    foreach (slice_events[index]) begin
      u_events.expect_event(slice_events[index]);
    end
    core_cycles(1);
    send_slice(0, half);
    fabric_cycles(1);
    u_ahb.write_word(ADDR_ENABLE, 32'h0);
    u_ahb.read_word(ADDR_STATUS, value);
    if (slice_beats.size() > 1 && value[8] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h does not show engine 0 holding an open body", value));
    end
    if (value[0] !== 1'b1) begin
      fail($sformatf("STATUS 0x%08h does not show engine 0 busy", value));
    end
    u_ahb.expect_error(1'b1, ADDR_CLASS_MAP + 16'hC, 3'd2, "CLASS_MAP write while engine 0 is busy");
    u_ahb.expect_error(1'b1, ADDR_TABLE + 16'h1C, 3'd2, "TABLE write while engine 0 is busy");
    if (slice_beats.size() > half + 1) begin
      core_cycles(1);
      send_slice(half + 1, slice_beats.size() - 1);
    end
    u_events.wait_all(QUIET_LIMIT);
    if (u_events.last_engine[slice_flow] != 0) begin
      fail("body moved off engine 0 after it was disabled");
    end
    core_cycles(40);
    fabric_cycles(1);
    u_ahb.check_word(ADDR_STATUS, 32'h0, "STATUS after the body drained");
    saved = class_map_word(3);
    u_ahb.write_word(ADDR_CLASS_MAP + 16'hC, saved);
    u_ahb.check_word(ADDR_CLASS_MAP + 16'hC, saved, "CLASS_MAP word 3 after an accepted write");
    check_write_at_drain();

    // the retained table still gives the case's events
    fabric_cycles(1);
    enable_engines(all_engines);
    foreach (slice_events[index]) begin
      u_events.expect_event(slice_events[index]);
    end
    core_cycles(1);
    send_slice(0, slice_beats.size() - 1);
    u_events.wait_all(QUIET_LIMIT);

    core_cycles(40);
    u_events.pattern = CREDITS_OFF;
    core_cycles(8);
    fabric_cycles(1);
    u_ahb.check_word(ADDR_CREDITS, 32'(u_events.outstanding()), "CREDITS");
    u_ahb.check_word(ADDR_EVENTS, 32'(u_events.events_seen), "EVENTS");
    u_ahb.check_word(ADDR_DROPPED, 32'(dropped_expected), "DROPPED_BEATS");
    u_ahb.check_word(ADDR_NO_ENGINE, 32'(u_events.no_engine_seen), "NO_ENGINE");
    for (int engine = 0; engine < num_engines; engine++) begin
      u_ahb.check_word(engine_base(engine) + ENGINE_BODIES, 32'(u_events.engine_bodies[engine]),
                       $sformatf("engine %0d BODIES", engine));
      u_ahb.check_word(engine_base(engine) + ENGINE_SLOW_PATHS, 32'(u_events.engine_slow[engine]),
                       $sformatf("engine %0d SLOW_PATHS", engine));
    end

    // arbitration, from a fresh reset so that no credit is left over
    run_directed();
  endtask

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic grant_watch = 1'b0;
  int   grant_engine [$];

  always @(posedge core_clk) begin
    if (grant_watch && ev_valid) begin
      grant_engine.push_back(int'(ev_data[59:58]));
    end
  end

  // Two one-beat bodies go to two engines while no credit is returned, so
  // both engines hold events when the credits start. Round robin must then
  // serve the other engine second, whichever it served first.
  task automatic check_round_robin();
    logic [17:0] first_user;
    logic [17:0] second_user;
    int          sent;
    first_user  = u_stream.beat_user(0);
    second_user = u_stream.beat_user(1);
    if (first_user[17:16] != 2'b11 || second_user[17:16] != 2'b11 || first_user[15:0] == second_user[15:0]) begin
      fail("the directed case must open with two one-beat bodies of two flows");
    end

    u_events.set_credits(seed, CREDITS_OFF, 0);
    core_cycles(1);
    u_stream.send(0, 1, sent);
    if (sent != 2) begin
      fail("arbitration bodies not taken");
    end
    core_cycles(300);
    grant_engine.delete();
    grant_watch = 1'b1;
    u_events.set_credits(seed, CREDITS_ALWAYS, 255);
    for (int cycle = 0; cycle < 200 && grant_engine.size() < 2; cycle++) begin
      core_cycles(1);
    end
    grant_watch = 1'b0;
    if (grant_engine.size() < 2) begin
      fail("no two events within 200 cycles of the first credits");
    end
    if (grant_engine[0] == grant_engine[1]) begin
      fail($sformatf("engine %0d was granted twice in a row while the other engine held an event", grant_engine[0]));
    end
    $display("first grants after the credits: engine %0d, engine %0d", grant_engine[0], grant_engine[1]);
  endtask

  task automatic run_directed();
    int sent;
    u_stream.set_pacing(seed, 0, 0, 0, 0);
    u_events.set_credits(seed, CREDITS_OFF, 0);
    start_case("directed");
    u_events.arm_case();
    check_round_robin();
    u_events.set_credits(seed, CREDITS_EAGER, 6);
    u_stream.send(2, case_beats - 1, sent);
    if (sent != case_beats - 2) begin
      fail($sformatf("stream cut after %0d of %0d beats", sent + 2, case_beats));
    end
    u_events.wait_all(QUIET_LIMIT);
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Engine busy bit
  // ==========================================================================

  localparam int END_HOLD = 200;

  // A body whose BODY_END is its only event, so that the BODY_END is what
  // waits in the merge while credits are held back.
  task automatic find_quiet_body();
    logic [17:0] user;
    for (int first = 0; first < case_beats; first++) begin
      user = u_stream.beat_user(first);
      if (user[16] && body_events(user[15:0]) && slice_events.size() == 1 && body_beats(first)
          && slice_beats.size() >= 8) begin
        $display("body for the busy run: flow 0x%04h, %0d beats, %0d bytes", slice_flow, slice_beats.size(),
                 slice_bytes);
        return;
      end
    end
    fail("no body in the case has its BODY_END as its only event and eight beats or more");
  endtask

  task automatic check_busy_open(input int engine, input string when);
    logic [31:0] engine_status;
    logic [31:0] status;
    u_ahb.read_word(engine_base(engine) + ENGINE_STATUS, engine_status);
    u_ahb.read_word(ADDR_STATUS, status);
    if (engine_status[0] !== 1'b1 || status[engine] !== 1'b1 || status[8 + engine] !== 1'b1) begin
      fail($sformatf("engine %0d not shown busy and open %s: engine STATUS 0x%08h, STATUS 0x%08h", engine, when,
                     engine_status, status));
    end
  endtask

  // In revisions A and B the engine's own STATUS bit 0 drops as its
  // BODY_END enters the merge, while STATUS keeps the engine busy until the
  // grant (Interface Specification, section 10.1). Revision C shows the busy
  // of the dispatch rule in both.
  task automatic check_busy_waiting(input int engine);
    logic [31:0] engine_status;
    logic [31:0] status;
    logic        expected;
    expected = (revision == "C");
    u_ahb.read_word(engine_base(engine) + ENGINE_STATUS, engine_status);
    u_ahb.read_word(ADDR_STATUS, status);
    if (u_events.pending_for(slice_flow) == 0) begin
      fail($sformatf("engine %0d BODY_END left with %0d credits returned, threshold %0d", engine,
                     u_events.credit_threshold - 1, u_events.credit_threshold));
    end
    if (status[engine] !== 1'b1 || status[8 + engine] !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h while the BODY_END of engine %0d waits, expected busy and not open", status,
                     engine));
    end
    if (engine_status[0] !== expected) begin
      fail($sformatf("erratum 1: engine %0d STATUS bit 0 reads %0b while its BODY_END waits in the merge, revision %s expects %0b (engine STATUS 0x%08h, STATUS 0x%08h)",
                     engine, engine_status[0], revision, expected, engine_status, status));
    end
    $display("engine %0d with its BODY_END waiting: engine STATUS 0x%08h, STATUS 0x%08h", engine, engine_status,
             status);
  endtask

  task automatic check_busy_left(input int engine);
    logic [31:0] engine_status;
    logic [31:0] status;
    u_ahb.read_word(engine_base(engine) + ENGINE_STATUS, engine_status);
    u_ahb.read_word(ADDR_STATUS, status);
    if (engine_status[0] !== 1'b0 || status[engine] !== 1'b0) begin
      fail($sformatf("engine %0d still shown busy after its BODY_END left: engine STATUS 0x%08h, STATUS 0x%08h",
                     engine, engine_status, status));
    end
  endtask

  // The first pass on each engine times the BODY_END from the end beat. A
  // core reset then clears the credit count, and the second pass runs with
  // one credit less than the threshold, which holds its BODY_END in the
  // merge while both STATUS registers are read.
  //
  // A read in the cycle in which a busy bit changes may return the old or
  // the new value (Interface Specification, section 9). Every read is
  // therefore kept many cycles from a change: the waiting read starts twice
  // the first pass's time plus 64 cycles after the end beat, and the last
  // read 20 cycles after the BODY_END was seen.
  task automatic run_busy_status();
    int     last;
    int     accepted;
    int     end_to_event;
    longint end_beat;
    longint released;
    u_stream.set_pacing(seed, 0, 0, 0, 0);
    u_events.set_credits(seed, CREDITS_EAGER, 16);
    start_case("rate");
    find_quiet_body();
    last = slice_beats.size() - 1;

    for (int engine = 0; engine < num_engines; engine++) begin
      // first pass, credits returned
      fabric_cycles(1);
      enable_engines(32'd1 << engine);
      u_events.expect_event(slice_events[0]);
      core_cycles(1);
      send_slice(0, last - 1);
      core_cycles(END_HOLD);
      send_slice(last, last);
      end_beat = u_events.cycle;
      u_events.wait_all(QUIET_LIMIT);
      end_to_event = int'(u_events.cycle - end_beat);
      if (u_events.last_engine[slice_flow] != engine) begin
        fail($sformatf("busy body ran on engine %0d with only engine %0d enabled", u_events.last_engine[slice_flow],
                       engine));
      end

      // credit count cleared, then one credit short of the threshold
      u_events.set_credits(seed, CREDITS_OFF, 0);
      pulse_core_reset(1'b0);
      fabric_cycles(1);
      wait_core_visible();
      enable_engines(32'd1 << engine);
      u_events.set_credits(seed, CREDITS_EAGER, 1);
      for (int cycle = 0; u_events.outstanding() < u_events.credit_threshold - 1; cycle++) begin
        if (cycle > 200) begin
          fail("bench credits not returned after the core reset");
        end
        core_cycles(1);
      end
      core_cycles(4);
      fabric_cycles(1);
      u_ahb.check_word(ADDR_CREDITS, 32'(u_events.credit_threshold - 1), "CREDITS before the busy body");

      // second pass
      u_events.expect_event(slice_events[0]);
      accepted = u_stream.beats_accepted;
      core_cycles(1);
      fork
        send_slice(0, last - 1);
        begin
          wait (u_stream.beats_accepted >= accepted + last / 2);
          fabric_cycles(1);
          check_busy_open(engine, "while its body streams in");
        end
      join
      fork
        core_cycles(END_HOLD);
        begin
          fabric_cycles(1);
          check_busy_open(engine, "while its end beat is held back");
        end
      join
      core_cycles(1);
      send_slice(last, last);
      core_cycles(2 * end_to_event + 64);
      fabric_cycles(1);
      check_busy_waiting(engine);

      // credits back, the BODY_END leaves
      released = u_events.cycle;
      u_events.set_credits(seed + engine, CREDITS_EAGER, 16);
      u_events.wait_all(QUIET_LIMIT);
      $display("engine %0d: BODY_END %0d cycles after the end beat with credits, %0d cycles after credits returned",
               engine, end_to_event, u_events.cycle - released);
      core_cycles(20);
      fabric_cycles(1);
      check_busy_left(engine);
    end
    final_checks(1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    real period;
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("period_ns=%f", period)) begin
      core_period_ns = period;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    foreach (test_name[index]) begin
      seed = seed * 31 + int'(test_name[index]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("revision=%s", revision));
    // Revision C changes only the engine STATUS busy bit, so it takes
    // revision B's matching rule, events and credit threshold.
    if (revision == "B" || revision == "C") begin
      u_events.credit_threshold = 4;
      u_events.events_file      = "events_b.hex";
    end else if (revision != "A") begin
      fail($sformatf("unknown revision %s", revision));
    end
    random_state    = random_state ^ 32'(seed * 32'h9E37_79B9);
    fabric_phase_ns = 0.2 + 0.6 * real'(random_below(1000)) / 1000.0 * core_period_ns;
    if (test_name != "workload" && test_name != "registers" && test_name != "copy_rate") begin
      fabric_drift_ns = 0.001 * real'(1 + random_below(4));
    end
    $display("run %s, revision %s: core %0.3f ns, fabric %0.4f ns, phase %0.3f ns, seed %0d", test_name, revision,
             core_period_ns, fabric_period_ns + fabric_drift_ns, fabric_phase_ns, seed);

    case (test_name)
      "workload":     run_workload();
      "formats": begin
        run_stream("formats", CREDITS_MIXED, 4, 20, 3, 0, 0);
        run_directed_bodies();
      end
      "copies":       run_stream("copies", CREDITS_BURST, 16, 0, 0, 1, 50);
      "interleave":   run_stream("interleave", CREDITS_MIXED, 2, 30, 5, 3, 400);
      "random1":      run_stream("random1", CREDITS_TRICKLE, 3, 10, 2, 0, 0);
      "random2":      run_stream("random2", CREDITS_MIXED, 255, 5, 8, 2, 300);
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets":  run_both_resets();
      "registers":    run_registers();
      "copy_rate":    run_copy_rate();
      "busy_status":  run_busy_status();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    pass();
  end

endmodule
