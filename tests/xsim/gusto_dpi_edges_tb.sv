// ============================================================================
// gusto_dpi_edges_tb.sv
// Handshake outputs between clock edges under reset
// ============================================================================

`timescale 1ns/1ps

module gusto_dpi_edges_tb;

  localparam int          NUM_ENGINES   = 2;
  localparam int          IDLE_CYCLES   = 300;
  localparam int          WAIT_LIMIT    = 200;
  localparam realtime     CORE_HIGH     = 0.555;
  localparam realtime     CORE_LOW      = 0.556;
  localparam realtime     FABRIC_HALF   = 1.0;
  localparam realtime     RESET_LOW     = 8.0;
  localparam realtime     DRIVE_DELAY   = 0.1;
  localparam realtime     CORE_MIDWAY   = 0.55;
  localparam realtime     FABRIC_LATE   = 0.7;
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_FSTATUS  = 16'h0004;
  localparam logic [15:0] ADDR_ENABLE   = 16'h0100;
  localparam logic [15:0] ADDR_CREDITS  = 16'h0108;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0008;
  localparam logic [31:0] ID_VALUE      = 32'h4744_5001;
  localparam logic [17:0] EMPTY_BODY    = {2'b11, 16'h0E0E};

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    forever begin
      #CORE_HIGH core_clk = 1'b1;
      #CORE_LOW  core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #FABRIC_HALF fabric_clk = 1'b0;
      #FABRIC_HALF;
    end
  end

  logic                     core_rst_n    = 1'b1;
  logic                     fabric_rst_n  = 1'b1;
  logic                     s_axis_tvalid = 1'b0;
  logic                     s_axis_tready;
  logic [127:0]             s_axis_tdata  = '0;
  logic [15:0]              s_axis_tkeep  = '0;
  logic [17:0]              s_axis_tuser  = '0;
  logic                     ev_valid;
  logic [63:0]              ev_data;
  logic                     ev_credit     = 1'b0;
  logic                     ahb_hsel      = 1'b0;
  logic [15:0]              ahb_haddr     = '0;
  logic [1:0]               ahb_htrans    = 2'b00;
  logic                     ahb_hwrite    = 1'b0;
  logic [2:0]               ahb_hsize     = 3'd2;
  logic [31:0]              ahb_hwdata    = '0;
  logic                     ahb_hreadyout;
  logic                     ahb_hresp;
  logic [31:0]              ahb_hrdata;
  logic [4*NUM_ENGINES+3:0] scan_out;

  gusto_dpi #(
    .NUM_ENGINES (NUM_ENGINES)
  ) dut (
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  string phase          = "power-up";
  int    failures       = 0;
  int    phases_run     = 0;
  int    windows_closed = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= 20) begin
      $display("XSIM EDGES FAIL %s (phase %s, time %0t)", message, phase, $realtime);
    end
  endtask

  // ==========================================================================
  // Outputs between edges
  // ==========================================================================

  // A window opens with the assertion of a reset and closes at the next edge
  // of that domain's clock. The partner on that clock keeps running, so none
  // of its handshake outputs may move inside the window. Flop outputs update
  // after the closing edge's active events, so they never count against it.
  logic core_window   = 1'b0;
  logic fabric_window = 1'b0;

  always @(s_axis_tready or ev_valid) begin
    if (core_window) begin
      report($sformatf("s_axis_tready=%b ev_valid=%b changed between core edges", s_axis_tready, ev_valid));
    end
  end

  always @(ahb_hreadyout or ahb_hresp) begin
    if (fabric_window) begin
      report($sformatf("ahb_hreadyout=%b ahb_hresp=%b changed between fabric edges", ahb_hreadyout, ahb_hresp));
    end
  end

  always @(posedge core_clk) begin
    if (core_window) windows_closed++;
    core_window = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (fabric_window) windows_closed++;
    fabric_window = 1'b0;
  end

  // ==========================================================================
  // Edge samples
  // ==========================================================================

  // Called right at an edge, so the values are those the partner samples
  task automatic expect_core(input string where, input logic ready, input logic valid);
    if (s_axis_tready !== ready || ev_valid !== valid) begin
      report($sformatf("%s: s_axis_tready=%b ev_valid=%b, expected %b and %b", where, s_axis_tready, ev_valid, ready,
                       valid));
    end
  endtask

  task automatic expect_fabric(input string where, input logic ready, input logic response);
    if (ahb_hreadyout !== ready || ahb_hresp !== response) begin
      report($sformatf("%s: ahb_hreadyout=%b ahb_hresp=%b, expected %b and %b", where, ahb_hreadyout, ahb_hresp,
                       ready, response));
    end
  endtask

  // ==========================================================================
  // Setup between phases
  // ==========================================================================

  // Credits are returned from core edge 4 after a release, so the count is at
  // its limit of 255 when CREDITS is read.
  task automatic idle_after_release();
    repeat (4) @(posedge core_clk);
    #DRIVE_DELAY ev_credit = 1'b1;
    repeat (IDLE_CYCLES - 4) @(posedge core_clk);
  endtask

  task automatic ahb_read(input logic [15:0] address, output logic [31:0] data, output logic error);
    int waited;

    @(posedge fabric_clk);
    #DRIVE_DELAY;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);
    #DRIVE_DELAY;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < WAIT_LIMIT);

    data  = ahb_hrdata;
    error = ahb_hresp;
    if (waited >= WAIT_LIMIT) begin
      report($sformatf("AHB read of %04h got no response in %0d fabric cycles", address, WAIT_LIMIT));
    end
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    logic        error;

    ahb_read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      report($sformatf("AHB read of %04h gave %08h with hresp %b, expected %08h OKAY", address, data, error, expected));
    end
  endtask

  task automatic read_registers();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_FSTATUS, 32'd0);
    read_expect(ADDR_ENABLE, 32'd0);
    read_expect(ADDR_CREDITS, 32'd255);
  endtask

  task automatic power_up();
    repeat (3) @(posedge fabric_clk);
    @(posedge core_clk);
    #0.2;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #RESET_LOW;
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    idle_after_release();
    read_registers();
  endtask

  // ==========================================================================
  // Core reset in traffic
  // ==========================================================================

  // Empty one-beat bodies are offered back to back. ENABLE is 0, so each is
  // dropped with NO_ENGINE and some cycles have ready and valid both high.
  // The reset is asserted half-way through such a cycle: the beat and the
  // event of that cycle pass at the next edge, and both outputs read 0 at
  // every later edge until the release.
  task automatic core_reset_in_traffic();
    logic ready;
    logic valid;
    logic taken;
    int   waited;

    @(posedge core_clk);
    #DRIVE_DELAY;
    s_axis_tuser  = EMPTY_BODY;
    s_axis_tkeep  = '0;
    s_axis_tvalid = 1'b1;

    waited = 0;
    do begin
      @(posedge core_clk);
      #DRIVE_DELAY;
      waited++;
    end while (!(s_axis_tready === 1'b1 && ev_valid === 1'b1) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      report("no cycle with s_axis_tready and ev_valid both high before the core reset");
    end

    #(CORE_MIDWAY - DRIVE_DELAY);
    ready       = s_axis_tready;
    valid       = ev_valid;
    core_window = 1'b1;
    core_rst_n  = 1'b0;
    fork
      #RESET_LOW core_rst_n = 1'b1;
    join_none

    @(posedge core_clk);
    taken = s_axis_tvalid & s_axis_tready;
    expect_core("first core edge after the assertion", ready, valid);
    #DRIVE_DELAY;
    s_axis_tvalid = 1'b0;
    ev_credit     = 1'b0;

    @(posedge core_clk);
    while (core_rst_n === 1'b0) begin
      expect_core("core edge in reset", 1'b0, 1'b0);
      @(posedge core_clk);
    end
    $display("xsim edges: %s asserted with ready %b and valid %b, beat taken at the next edge %b", phase, ready, valid,
             taken);
  endtask

  // ==========================================================================
  // Fabric reset in an access
  // ==========================================================================

  // The access is driven alone and its address phase is taken at the next
  // edge. The reset is asserted FABRIC_LATE after that edge, with
  // ahb_hreadyout low for a crossing read or for the first cycle of an ERROR
  // response. Those values stay on the bus until the next edge. A first
  // ERROR cycle seen there is followed by the second one, and the slave is
  // then ready with OKAY at every edge until the release. With both set, the
  // core reset is asserted at the same time.
  task automatic fabric_reset_in_access(input logic [15:0] address, input logic [2:0] size, input logic error_first,
                                        input logic both);
    logic ready;
    logic response;

    @(posedge fabric_clk);
    #DRIVE_DELAY;
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize  = size;

    @(posedge fabric_clk);
    #DRIVE_DELAY;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hsize  = 3'd2;

    #(FABRIC_LATE - DRIVE_DELAY);
    ready         = ahb_hreadyout;
    response      = ahb_hresp;
    fabric_window = 1'b1;
    fabric_rst_n  = 1'b0;
    fork
      #RESET_LOW fabric_rst_n = 1'b1;
    join_none
    if (both) begin
      core_window = 1'b1;
      core_rst_n  = 1'b0;
      fork
        #RESET_LOW core_rst_n = 1'b1;
        @(posedge core_clk) #DRIVE_DELAY ev_credit = 1'b0;
      join_none
    end
    if (ready !== 1'b0) begin
      report($sformatf("the read of %04h did not hold ahb_hreadyout low when the fabric reset was asserted", address));
    end
    if (response !== error_first) begin
      report($sformatf("the read of %04h drove ahb_hresp=%b when the fabric reset was asserted, expected %b", address,
                       response, error_first));
    end

    @(posedge fabric_clk);
    expect_fabric("first fabric edge after the assertion", ready, response);

    @(posedge fabric_clk);
    if (response === 1'b1) begin
      expect_fabric("second ERROR cycle", 1'b1, 1'b1);
      @(posedge fabric_clk);
    end
    while (fabric_rst_n === 1'b0) begin
      expect_fabric("fabric edge in reset", 1'b1, 1'b0);
      @(posedge fabric_clk);
    end
    $display("xsim edges: %s asserted with hreadyout %b and hresp %b", phase, ready, response);
  endtask

  // ==========================================================================
  // Fabric reset with the core domain in reset
  // ==========================================================================

  // The core reset is held until FABRIC_STATUS reads 1. A read of ENABLE is
  // then refused with an ERROR response, and the fabric reset asserted in
  // its first cycle must not cut it short.
  task automatic fabric_reset_in_core_reset();
    logic [31:0] data;
    logic        error;
    int          reads;

    @(posedge core_clk);
    #CORE_MIDWAY;
    core_window = 1'b1;
    core_rst_n  = 1'b0;
    @(posedge core_clk);
    #DRIVE_DELAY ev_credit = 1'b0;

    reads = 0;
    do begin
      ahb_read(ADDR_FSTATUS, data, error);
      reads++;
    end while (data[0] !== 1'b1 && reads < 8);
    if (error !== 1'b0 || data[0] !== 1'b1) begin
      report($sformatf("FABRIC_STATUS read %08h with hresp %b while the core reset was held", data, error));
    end

    fabric_reset_in_access(ADDR_ENABLE, 3'd2, 1'b1, 1'b0);

    @(posedge core_clk);
    #CORE_MIDWAY core_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    power_up();

    phase = "core alone in traffic";
    core_reset_in_traffic();
    phases_run++;
    idle_after_release();
    read_registers();

    phase = "fabric alone in a crossing read";
    fabric_reset_in_access(ADDR_ENABLE, 3'd2, 1'b0, 1'b0);
    phases_run++;
    idle_after_release();
    read_registers();

    phase = "fabric alone in an ERROR response";
    fabric_reset_in_access(ADDR_ID, 3'd1, 1'b1, 1'b0);
    phases_run++;
    idle_after_release();
    read_registers();

    phase = "fabric in an ERROR response with the core in reset";
    fabric_reset_in_core_reset();
    phases_run++;
    idle_after_release();
    read_registers();

    phase = "both in an ERROR response";
    fabric_reset_in_access(ADDR_UNMAPPED, 3'd2, 1'b1, 1'b1);
    phases_run++;
    idle_after_release();
    read_registers();

    phase = "end";
    if (windows_closed != 7) begin
      report($sformatf("%0d windows closed at an edge, expected 7", windows_closed));
    end
    if (failures == 0) begin
      $display("XSIM EDGES PASS %0d phases, %0d windows held to the next edge", phases_run, windows_closed);
      $finish;
    end else begin
      $display("XSIM EDGES FAIL %0d checks failed over %0d phases", failures, phases_run);
      $fatal(1, "outputs between edges");
    end
  end

  initial begin
    #40000;
    $display("XSIM EDGES FAIL watchdog expired in phase %s", phase);
    $fatal(1, "watchdog");
  end

endmodule
