// ============================================================================
// gusto_lockstep.sv
// Revision E and revision D tops compared in lockstep
// ============================================================================

// top output of the revision E slot against the same of the revision D slot
`define LOCKSTEP_TOP(port) \
  check(`"port`", 128'(port), 128'(revd_``port), clock, cycle);

// top payload, compared while its valid is high or in strict mode
`define LOCKSTEP_TOP_UNDER(port, valid) \
  if (strict || revd_``valid) check(`"port`", 128'(port), 128'(revd_``port), clock, cycle);

// engine port, read by hierarchical reference in both slots
`define LOCKSTEP_ENGINE(engine, port) \
  check(`"engine.port`", 128'(u_reve.engine.port), 128'(u_revd.engine.port), clock, cycle);

`define LOCKSTEP_ENGINE_UNDER(engine, port, valid) \
  if (strict || u_revd.engine.valid) `LOCKSTEP_ENGINE(engine, port)

module gusto_dpi #(
  parameter int NUM_ENGINES = 2
) (
  input  logic                     core_clk,
  input  logic                     fabric_clk,
  input  logic                     core_rst_n,
  input  logic                     fabric_rst_n,

  // ingress
  input  logic                     s_axis_tvalid,
  output logic                     s_axis_tready,
  input  logic [127:0]             s_axis_tdata,
  input  logic [15:0]              s_axis_tkeep,
  input  logic [17:0]              s_axis_tuser,

  // events
  output logic                     ev_valid,
  output logic [63:0]              ev_data,
  input  logic                     ev_credit,

  // AHB-Lite
  input  logic                     ahb_hsel,
  input  logic [15:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic [31:0]              ahb_hrdata,

  // test
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [4*NUM_ENGINES+3:0] scan_in,
  output logic [4*NUM_ENGINES+3:0] scan_out
);

  // ==========================================================================
  // Power-up reset edge
  // ==========================================================================

  // A reset held low from time zero gives no falling edge in two-state
  // simulation, so the synchronizers' asynchronous clear would act only at
  // the first clock edge. Both slots see each reset pin high for the first
  // picosecond, which gives the edge that four-state and gate-level
  // simulation give at time zero.
  logic power_up = 1'b1;

  initial begin
    #0.001 power_up = 1'b0;
  end

  wire core_reset_pin   = core_rst_n | power_up;
  wire fabric_reset_pin = fabric_rst_n | power_up;

  // ==========================================================================
  // Both revisions
  // ==========================================================================

  logic                     revd_s_axis_tready;
  logic                     revd_ev_valid;
  logic [63:0]              revd_ev_data;
  logic                     revd_ahb_hreadyout;
  logic                     revd_ahb_hresp;
  logic [31:0]              revd_ahb_hrdata;
  logic [4*NUM_ENGINES+3:0] revd_scan_out;

  reve_gusto_dpi #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_reve (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_reset_pin),
    .fabric_rst_n  (fabric_reset_pin),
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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  revd_gusto_dpi #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_revd (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_reset_pin),
    .fabric_rst_n  (fabric_reset_pin),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (revd_s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .ev_valid      (revd_ev_valid),
    .ev_data       (revd_ev_data),
    .ev_credit     (ev_credit),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (revd_ahb_hreadyout),
    .ahb_hresp     (revd_ahb_hresp),
    .ahb_hrdata    (revd_ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (revd_scan_out)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  longint core_cycles     = 0;
  longint fabric_cycles   = 0;
  longint core_compared   = 0;
  longint fabric_compared = 0;
  int     differences     = 0;

  // With +lockstep_qualify a payload counts only under its valid or ready.
  // This is needed with a fill of ones, because a payload flop without a
  // reset is loaded from unknown state in either revision by different logic.
  logic   strict          = 1'b1;

  initial begin
    strict = !$test$plusargs("lockstep_qualify");
  end

  // The simulation is two-state. An unknown holds the fill value of
  // +verilator+rand+reset (zeros or ones) in both slots alike, so a flop
  // unknown in both compares equal until one revision loads it from other
  // unknown state.
  function automatic void check(input string name, input logic [127:0] reve, input logic [127:0] revd,
                                input string clock, input longint cycle);
    if (reve !== revd) begin
      $display("LOCKSTEP DIFF %s cycle %0d (time %0t): %s reve 0x%0h revd 0x%0h", clock, cycle, $realtime, name,
               reve, revd);
      differences++;
    end
  endfunction

  task automatic compare(input string clock, input longint cycle);
    `LOCKSTEP_TOP(s_axis_tready)
    `LOCKSTEP_TOP(ev_valid)
    `LOCKSTEP_TOP_UNDER(ev_data, ev_valid)
    `LOCKSTEP_TOP(ahb_hreadyout)
    `LOCKSTEP_TOP(ahb_hresp)
    `LOCKSTEP_TOP(ahb_hrdata)
    `LOCKSTEP_TOP(scan_out)

    `LOCKSTEP_ENGINE(u_engine0, clk)
    `LOCKSTEP_ENGINE(u_engine0, rst_n)
    `LOCKSTEP_ENGINE(u_engine0, scan_en)
    `LOCKSTEP_ENGINE(u_engine0, test_mode)
    `LOCKSTEP_ENGINE(u_engine0, scan_in)
    `LOCKSTEP_ENGINE(u_engine0, scan_out)
    `LOCKSTEP_ENGINE(u_engine0, in_valid)
    `LOCKSTEP_ENGINE(u_engine0, in_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_data, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_count, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_start, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_end, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_abort, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, in_flow, in_valid)
    `LOCKSTEP_ENGINE(u_engine0, ev_valid)
    `LOCKSTEP_ENGINE(u_engine0, ev_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, ev_data, ev_valid)
    `LOCKSTEP_ENGINE(u_engine0, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, cfg_write, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, cfg_addr, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, cfg_wdata, cfg_valid)
    `LOCKSTEP_ENGINE(u_engine0, cfg_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine0, cfg_rdata, cfg_ready)
    `LOCKSTEP_ENGINE(u_engine0, busy)

    `LOCKSTEP_ENGINE(u_engine1, clk)
    `LOCKSTEP_ENGINE(u_engine1, rst_n)
    `LOCKSTEP_ENGINE(u_engine1, scan_en)
    `LOCKSTEP_ENGINE(u_engine1, test_mode)
    `LOCKSTEP_ENGINE(u_engine1, scan_in)
    `LOCKSTEP_ENGINE(u_engine1, scan_out)
    `LOCKSTEP_ENGINE(u_engine1, in_valid)
    `LOCKSTEP_ENGINE(u_engine1, in_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_data, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_count, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_start, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_end, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_abort, in_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, in_flow, in_valid)
    `LOCKSTEP_ENGINE(u_engine1, ev_valid)
    `LOCKSTEP_ENGINE(u_engine1, ev_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, ev_data, ev_valid)
    `LOCKSTEP_ENGINE(u_engine1, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, cfg_write, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, cfg_addr, cfg_valid)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, cfg_wdata, cfg_valid)
    `LOCKSTEP_ENGINE(u_engine1, cfg_ready)
    `LOCKSTEP_ENGINE_UNDER(u_engine1, cfg_rdata, cfg_ready)
    `LOCKSTEP_ENGINE(u_engine1, busy)

    if (differences != 0) begin
      $display("LOCKSTEP STOP after %0d core cycles and %0d fabric cycles compared", core_compared, fabric_compared);
      $fatal(1, "revisions E and D differ");
    end
  endtask

  // Flops hold the fill value until the first reset reaches them, and the
  // two revisions may store a bit inverted. Edges are therefore compared only
  // once both reset pins have been low together for the minimum length of
  // four core and four fabric cycles. Later resets start from known state
  // and are compared throughout.
  int   core_edges_low   = 0;
  int   fabric_edges_low = 0;
  logic armed            = 1'b0;

  // Values are read at the rising edge before the edge's updates, so every
  // signal has settled for a whole cycle of its clock.
  always @(posedge core_clk) begin
    core_cycles++;
    if (armed) begin
      core_compared++;
      compare("core", core_cycles);
    end
    core_edges_low = (!core_rst_n && !fabric_rst_n) ? core_edges_low + 1 : 0;
    armed = armed | (core_edges_low >= 4 && fabric_edges_low >= 4);
  end

  always @(posedge fabric_clk) begin
    fabric_cycles++;
    if (armed) begin
      fabric_compared++;
      compare("fabric", fabric_cycles);
    end
    fabric_edges_low = (!core_rst_n && !fabric_rst_n) ? fabric_edges_low + 1 : 0;
    armed = armed | (core_edges_low >= 4 && fabric_edges_low >= 4);
  end

  final begin
    $display("LOCKSTEP CHECKED %0d core cycles and %0d fabric cycles, %0d differences", core_compared, fabric_compared,
             differences);
    $display("LOCKSTEP SKIPPED %0d core cycles and %0d fabric cycles ahead of the first full reset",
             core_cycles - core_compared, fabric_cycles - fabric_compared);
  end

endmodule

`undef LOCKSTEP_TOP
`undef LOCKSTEP_TOP_UNDER
`undef LOCKSTEP_ENGINE
`undef LOCKSTEP_ENGINE_UNDER
