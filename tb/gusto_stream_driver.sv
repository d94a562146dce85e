// ============================================================================
// gusto_stream_driver.sv
// AXI4-Stream ingress driver for test case beats
// ============================================================================

module gusto_stream_driver #(
  parameter int MAX_BEATS = 65536
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  output logic [127:0] s_axis_tdata,
  output logic [15:0]  s_axis_tkeep,
  output logic [17:0]  s_axis_tuser
);

  // ==========================================================================
  // Case data and pacing
  // ==========================================================================

  logic [191:0] beat_words [MAX_BEATS];
  int           num_beats      = 0;
  int           beats_accepted = 0;
  int           resets_seen    = 0;
  localparam realtime DRIVE_DELAY = 0.1;

  // extra idle cycles on top of the ones in the case file
  int           gap_percent    = 0;
  int           gap_max        = 0;
  int           pause_permille = 0;
  int           pause_max      = 0;
  logic         exact          = 1'b0;
  logic [31:0]  random_state   = 32'h1234_5678;

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;
    s_axis_tkeep  = '0;
    s_axis_tuser  = '0;
    for (int index = 0; index < MAX_BEATS; index++) begin
      beat_words[index] = '0;
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: stream: %s (time %0t)", message, $realtime);
    $fatal(1, "stopped on the failure above");
  endtask

  function automatic int random_below(input int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return (limit <= 1) ? 0 : int'(random_state % limit);
  endfunction

  task automatic set_pacing(input int seed, input int gaps, input int gap_limit, input int pauses, input int pause_limit);
    random_state   = 32'h9E37_79B9 ^ seed;
    gap_percent    = gaps;
    gap_max        = gap_limit;
    pause_permille = pauses;
    pause_max      = pause_limit;
  endtask

  task automatic load(input string folder, input int expected_beats);
    if (expected_beats <= 0 || expected_beats > MAX_BEATS) begin
      fail($sformatf("%s holds %0d beats, the bench takes 1 to %0d", folder, expected_beats, MAX_BEATS));
    end
    for (int index = 0; index < MAX_BEATS; index++) begin
      beat_words[index] = {192{1'b1}};
    end
    $readmemh({folder, "/beats.hex"}, beat_words, 0, expected_beats - 1);
    for (int index = 0; index < expected_beats; index++) begin
      if (beat_words[index][149:128] != '0) begin
        fail($sformatf("%s/beats.hex line %0d is short or malformed", folder, index));
      end
    end
    num_beats = expected_beats;
  endtask

  function automatic logic [17:0] beat_user(input int index);
    return beat_words[index][183:166];
  endfunction

  // ==========================================================================
  // Beats
  // ==========================================================================

  task automatic idle_cycles(input int count);
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  // Presents one beat from the next edge on and holds it until it is taken.
  // Returns at once, without the beat, if the core reset asserts. Inputs
  // change DRIVE_DELAY after an edge, never at the edge.
  task automatic put_beat(input  logic [17:0]  user,
                          input  logic [15:0]  keep,
                          input  logic [127:0] data,
                          output logic         taken);
    taken = 1'b0;
    if (!core_rst_n) begin
      return;
    end
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b1;
    s_axis_tuser  = user;
    s_axis_tkeep  = keep;
    s_axis_tdata  = data;
    forever begin
      @(posedge core_clk);
      if (!core_rst_n) begin
        s_axis_tvalid = 1'b0;
        return;
      end
      if (s_axis_tready) begin
        break;
      end
    end
    beats_accepted++;
    taken = 1'b1;
    #(DRIVE_DELAY);
    s_axis_tvalid = 1'b0;
  endtask

  // Sends beats first..last of the case. sent is the number taken before a
  // core reset cut the stream. With exact set, only the case's own idle
  // cycles are kept.
  task automatic send(input int first, input int last, output int sent);
    logic taken;
    int   gap;
    int   resets_before;
    sent          = 0;
    resets_before = resets_seen;
    for (int index = first; index <= last && index < num_beats; index++) begin
      gap = int'(beat_words[index][191:184]);
      if (random_below(100) < gap_percent) begin
        gap += exact ? 0 : 1 + random_below(gap_max);
      end
      if (random_below(1000) < pause_permille) begin
        gap += exact ? 0 : 1 + random_below(pause_max);
      end
      if (gap > 0) begin
        idle_cycles(gap);
      end
      if (!core_rst_n || resets_seen != resets_before) begin
        return;
      end
      put_beat(beat_words[index][183:166], beat_words[index][165:150], beat_words[index][127:0], taken);
      if (!taken) begin
        return;
      end
      sent++;
    end
  endtask

  // Sends the listed beats of the case in order, without their idle cycles.
  task automatic send_list(input int indexes [$], output int sent);
    logic taken;
    sent = 0;
    foreach (indexes[position]) begin
      put_beat(beat_words[indexes[position]][183:166], beat_words[indexes[position]][165:150],
               beat_words[indexes[position]][127:0], taken);
      if (!taken) begin
        return;
      end
      sent++;
    end
  endtask

  always @(negedge core_rst_n) begin
    s_axis_tvalid = 1'b0;
    resets_seen++;
  end

endmodule
