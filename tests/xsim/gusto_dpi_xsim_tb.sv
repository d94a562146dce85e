// ============================================================================
// gusto_dpi_xsim_tb.sv
// Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module gusto_dpi_xsim_tb;

  localparam int          NUM_ENGINES   = 2;
  localparam int          IDLE_CYCLES   = 300;
  localparam int          WAIT_LIMIT    = 200;
  localparam realtime     CORE_HIGH     = 0.555;
  localparam realtime     CORE_LOW      = 0.556;
  localparam realtime     FABRIC_HALF   = 1.0;
  localparam realtime     RESET_LOW     = 8.0;
  localparam realtime     DRIVE_DELAY   = 0.1;
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_FSTATUS  = 16'h0004;
  localparam logic [15:0] ADDR_ENABLE   = 16'h0100;
  localparam logic [15:0] ADDR_CREDITS  = 16'h0108;
  localparam logic [31:0] ID_VALUE      = 32'h4744_5001;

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

  // The fabric clock starts off the core grid so that releases fall at
  // different phases of the two clocks.
  initial begin
    #0.3;
    forever begin
      fabric_clk = 1'b1;
      #FABRIC_HALF fabric_clk = 1'b0;
      #FABRIC_HALF;
    end
  end

  logic                     core_rst_n   = 1'b1;
  logic                     fabric_rst_n = 1'b1;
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
  // Unknown checks
  // ==========================================================================

  string phase         = "power-up";
  logic  core_asserted   = 1'b0;
  logic  fabric_asserted = 1'b0;
  logic  core_armed      = 1'b0;
  logic  fabric_armed    = 1'b0;
  int    failures      = 0;
  int    core_samples  = 0;
  int    fabric_samples = 0;

  task automatic report(input string message);
    failures++;
    if (failures <= 20) begin
      $display("XSIM FAIL %s (phase %s, time %0t)", message, phase, $realtime);
    end
  endtask

  // Every control output is sampled at every rising edge of either clock
  // after the first edge of its own clock that follows the first assertion of
  // its domain's reset. The outputs come from flops, so that edge is the one
  // at which they take their reset values.
  task automatic check_outputs(input string clock_name);
    if (core_armed) begin
      if ($isunknown(s_axis_tready)) report($sformatf("s_axis_tready is %b at %s edge", s_axis_tready, clock_name));
      if ($isunknown(ev_valid))      report($sformatf("ev_valid is %b at %s edge", ev_valid, clock_name));
    end
    if (fabric_armed) begin
      if ($isunknown(ahb_hreadyout)) report($sformatf("ahb_hreadyout is %b at %s edge", ahb_hreadyout, clock_name));
      if ($isunknown(ahb_hresp))     report($sformatf("ahb_hresp is %b at %s edge", ahb_hresp, clock_name));
    end
  endtask

  always @(posedge core_clk) begin
    if (core_armed) core_samples++;
    check_outputs("core_clk");
    core_armed = core_armed | core_asserted;
  end

  always @(posedge fabric_clk) begin
    if (fabric_armed) fabric_samples++;
    check_outputs("fabric_clk");
    fabric_armed = fabric_armed | fabric_asserted;
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // RESET_LOW is four fabric_clk cycles, the longer of the two minimums for
  // either reset. The pulse starts just after a core edge.
  task automatic pulse_resets(input logic core, input logic fabric);
    @(posedge core_clk);
    #0.2;
    if (core) begin
      core_rst_n = 1'b0;
      ev_credit  = 1'b0;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
    end
    #0.01;
    core_asserted   = core_asserted | core;
    fabric_asserted = fabric_asserted | fabric;
    #(RESET_LOW - 0.01);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
  endtask

  // Credits are returned from core edge 4 and no event is sent, so the count
  // stands at its limit of 255 when CREDITS is read after the idle period.
  task automatic idle_after_release();
    repeat (4) @(posedge core_clk);
    #DRIVE_DELAY ev_credit = 1'b1;
    repeat (IDLE_CYCLES - 4) @(posedge core_clk);
  endtask

  // ==========================================================================
  // AHB reads
  // ==========================================================================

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
    end else begin
      $display("xsim: phase %s read %04h = %08h", phase, address, data);
    end
  endtask

  task automatic read_registers();
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_FSTATUS, 32'd0);
    read_expect(ADDR_ENABLE, 32'd0);
    read_expect(ADDR_CREDITS, 32'd255);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (3) @(posedge fabric_clk);

    phase = "both at power-up";
    pulse_resets(1'b1, 1'b1);
    idle_after_release();
    read_registers();

    phase = "core alone";
    pulse_resets(1'b1, 1'b0);
    idle_after_release();
    read_registers();

    phase = "fabric alone";
    pulse_resets(1'b0, 1'b1);
    idle_after_release();
    read_registers();

    phase = "both together";
    pulse_resets(1'b1, 1'b1);
    idle_after_release();
    read_registers();

    phase = "end";
    repeat (20) @(posedge core_clk);
    if (core_samples == 0 || fabric_samples == 0) begin
      report("no output was sampled");
    end
    if (failures == 0) begin
      $display("XSIM PASS %0d core and %0d fabric edges sampled, 4 reset phases", core_samples, fabric_samples);
      $finish;
    end else begin
      $display("XSIM FAIL %0d unknown or wrong samples in all", failures);
      $fatal(1, "unknown control outputs");
    end
  end

  initial begin
    #20000;
    $display("XSIM FAIL watchdog expired in phase %s", phase);
    $fatal(1, "watchdog");
  end

endmodule
