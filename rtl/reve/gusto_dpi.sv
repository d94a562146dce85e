// ============================================================================
// gusto_dpi.sv
// Scanner slice top level, revision E
// ============================================================================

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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4*NUM_ENGINES+3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4*NUM_ENGINES+3:0] scan_out
);

  // The chains are stitched in the layout.
  assign scan_out[4*NUM_ENGINES+3:4*NUM_ENGINES] = 4'b0000;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic fabric_rst_n_sync;
  logic core_up_fabric;
  logic fabric_up_core;
  logic core_rst;
  logic fabric_rst;
  logic core_in_reset;
  logic fabric_in_reset;

  gusto_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_rst_n_sync)
  );

  gusto_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .rst_n_out (fabric_rst_n_sync)
  );

  // each domain's view of the other reset
  gusto_reset_sync u_core_view_sync (
    .clk       (fabric_clk),
    .rst_n_in  (core_rst_n_sync),
    .rst_n_out (core_up_fabric)
  );

  gusto_reset_sync u_fabric_view_sync (
    .clk       (core_clk),
    .rst_n_in  (fabric_rst_n_sync),
    .rst_n_out (fabric_up_core)
  );

  assign core_rst        = !core_rst_n_sync;
  assign fabric_rst      = !fabric_rst_n_sync;
  assign core_in_reset   = !core_up_fabric;
  assign fabric_in_reset = !fabric_up_core;

  // ==========================================================================
  // Ingress
  // ==========================================================================

  logic         head_valid;
  logic         head_ready;
  logic [127:0] head_data;
  logic [4:0]   head_count;
  logic [15:0]  head_flow;
  logic         head_start;
  logic         head_end;
  logic         dispatch_full_next;

  gusto_ingress_buffer u_ingress_buffer (
    .clk           (core_clk),
    .rst           (core_rst),
    .hold          (dispatch_full_next),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .out_valid     (head_valid),
    .out_ready     (head_ready),
    .out_data      (head_data),
    .out_count     (head_count),
    .out_flow      (head_flow),
    .out_start     (head_start),
    .out_end       (head_end)
  );

  // ==========================================================================
  // Dispatcher
  // ==========================================================================

  logic [NUM_ENGINES-1:0] enable;
  logic [NUM_ENGINES-1:0] engine_in_valid;
  logic [NUM_ENGINES-1:0] engine_in_ready;
  logic [127:0]           engine_in_data;
  logic [4:0]             engine_in_count;
  logic                   engine_in_start;
  logic                   engine_in_end;
  logic                   engine_in_abort;
  logic [15:0]            engine_in_flow;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic [NUM_ENGINES-1:0] engine_open;
  logic [NUM_ENGINES-1:0] engine_pending;
  logic                   dispatch_ev_valid;
  logic                   dispatch_ev_ready;
  logic [63:0]            dispatch_ev_data;
  logic                   dropped_beat;
  logic                   dropped_start;
  logic [NUM_ENGINES-1:0] engine_working;
  logic [NUM_ENGINES-1:0] end_held;

  gusto_dispatcher #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatcher (
    .clk           (core_clk),
    .rst           (core_rst),
    .enable        (enable),
    .beat_valid    (head_valid),
    .beat_ready    (head_ready),
    .beat_data     (head_data),
    .beat_count    (head_count),
    .beat_flow     (head_flow),
    .beat_start    (head_start),
    .beat_end      (head_end),
    .in_valid      (engine_in_valid),
    .in_ready      (engine_in_ready),
    .in_data       (engine_in_data),
    .in_count      (engine_in_count),
    .in_start      (engine_in_start),
    .in_end        (engine_in_end),
    .in_abort      (engine_in_abort),
    .in_flow       (engine_in_flow),
    .busy          (engine_working),
    .end_held      (end_held),
    .ev_valid      (dispatch_ev_valid),
    .ev_ready      (dispatch_ev_ready),
    .ev_data       (dispatch_ev_data),
    .ev_full_next  (dispatch_full_next),
    .open          (engine_open),
    .pending       (engine_pending),
    .dropped_beat  (dropped_beat),
    .dropped_start (dropped_start)
  );

  // ==========================================================================
  // Engines
  // ==========================================================================

  logic [NUM_ENGINES-1:0] engine_ev_valid;
  logic [NUM_ENGINES-1:0] engine_ev_ready;
  logic [63:0]            engine_ev_data [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] cfg_valid;
  logic                   cfg_write;
  logic [15:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [NUM_ENGINES-1:0] cfg_ready;
  logic [31:0]            cfg_rdata [NUM_ENGINES];

  gusto_engine u_engine0 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .in_valid  (engine_in_valid[0]),
    .in_ready  (engine_in_ready[0]),
    .in_data   (engine_in_data),
    .in_count  (engine_in_count),
    .in_start  (engine_in_start),
    .in_end    (engine_in_end),
    .in_abort  (engine_in_abort),
    .in_flow   (engine_in_flow),
    .ev_valid  (engine_ev_valid[0]),
    .ev_ready  (engine_ev_ready[0]),
    .ev_data   (engine_ev_data[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ready (cfg_ready[0]),
    .cfg_rdata (cfg_rdata[0]),
    .busy      (engine_working[0])
  );

  gusto_engine u_engine1 (
    .clk       (core_clk),
    .rst_n     (core_rst_n_sync),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .in_valid  (engine_in_valid[1]),
    .in_ready  (engine_in_ready[1]),
    .in_data   (engine_in_data),
    .in_count  (engine_in_count),
    .in_start  (engine_in_start),
    .in_end    (engine_in_end),
    .in_abort  (engine_in_abort),
    .in_flow   (engine_in_flow),
    .ev_valid  (engine_ev_valid[1]),
    .ev_ready  (engine_ev_ready[1]),
    .ev_data   (engine_ev_data[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ready (cfg_ready[1]),
    .cfg_rdata (cfg_rdata[1]),
    .busy      (engine_working[1])
  );

  if (NUM_ENGINES == 3) begin : g_engine2
    gusto_engine u_engine2 (
      .clk       (core_clk),
      .rst_n     (core_rst_n_sync),
      .scan_en   (scan_en),
      .test_mode (test_mode),
      .scan_in   (scan_in[11:8]),
      .scan_out  (scan_out[11:8]),
      .in_valid  (engine_in_valid[2]),
      .in_ready  (engine_in_ready[2]),
      .in_data   (engine_in_data),
      .in_count  (engine_in_count),
      .in_start  (engine_in_start),
      .in_end    (engine_in_end),
      .in_abort  (engine_in_abort),
      .in_flow   (engine_in_flow),
      .ev_valid  (engine_ev_valid[2]),
      .ev_ready  (engine_ev_ready[2]),
      .ev_data   (engine_ev_data[2]),
      .cfg_valid (cfg_valid[2]),
      .cfg_write (cfg_write),
      .cfg_addr  (cfg_addr),
      .cfg_wdata (cfg_wdata),
      .cfg_ready (cfg_ready[2]),
      .cfg_rdata (cfg_rdata[2]),
      .busy      (engine_working[2])
    );
  end

  // ==========================================================================
  // Event merge
  // ==========================================================================

  logic [7:0]             credits;

  gusto_event_merge #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_event_merge (
    .clk            (core_clk),
    .rst            (core_rst),
    .engine_valid   (engine_ev_valid),
    .engine_ready   (engine_ev_ready),
    .engine_data    (engine_ev_data),
    .dispatch_valid (dispatch_ev_valid),
    .dispatch_ready (dispatch_ev_ready),
    .dispatch_data  (dispatch_ev_data),
    .ev_valid       (ev_valid),
    .ev_data        (ev_data),
    .ev_credit      (ev_credit),
    .credits        (credits),
    .end_held       (end_held)
  );

  // An engine stays busy while its BODY_END waits in the merge.
  assign engine_busy = engine_working | end_held;

  // ==========================================================================
  // Core registers
  // ==========================================================================

  logic        core_start;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;
  logic        request;
  logic        acknowledge;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;
  logic        held_error;
  logic [31:0] held_rdata;

  gusto_core_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_core_regs (
    .clk           (core_clk),
    .rst           (core_rst),
    .start         (core_start),
    .write         (held_write),
    .address       (held_address),
    .wdata         (held_wdata),
    .done          (core_done),
    .error         (core_error),
    .rdata         (core_rdata),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .enable        (enable),
    .busy          (engine_busy),
    .open          (engine_open),
    .pending       (engine_pending),
    .credits       (credits),
    .dropped_beat  (dropped_beat),
    .dropped_start (dropped_start),
    .event_sent    (ev_valid)
  );

  gusto_reg_crossing_core u_crossing_core (
    .clk             (core_clk),
    .rst             (core_rst),
    .fabric_in_reset (fabric_in_reset),
    .request         (request),
    .acknowledge     (acknowledge),
    .held_error      (held_error),
    .held_rdata      (held_rdata),
    .start           (core_start),
    .done            (core_done),
    .error           (core_error),
    .rdata           (core_rdata)
  );

  // ==========================================================================
  // Fabric domain
  // ==========================================================================

  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  gusto_reg_crossing_fabric u_crossing_fabric (
    .clk           (fabric_clk),
    .rst           (fabric_rst),
    .core_in_reset (core_in_reset),
    .start         (access_start),
    .write         (access_write),
    .address       (access_address),
    .wdata         (access_wdata),
    .done          (access_done),
    .error         (access_error),
    .rdata         (access_rdata),
    .request       (request),
    .held_write    (held_write),
    .held_address  (held_address),
    .held_wdata    (held_wdata),
    .acknowledge   (acknowledge),
    .core_error    (held_error),
    .core_rdata    (held_rdata)
  );

  gusto_ahb_slave #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ahb_slave (
    .clk            (fabric_clk),
    .rst            (fabric_rst),
    .core_in_reset  (core_in_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

endmodule
