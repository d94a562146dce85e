// ============================================================================
// gusto_engine_ctrl.sv
// Engine clock gate, reset and configuration access, revision E
// ============================================================================

module gusto_engine_ctrl
  import gusto_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  output logic         gated_clk,
  output logic         rst,

  // beats
  input  logic         in_valid,
  input  logic         in_start,
  input  logic [15:0]  in_flow,
  input  logic         inflate_ready,
  output logic         in_ready,
  output logic [15:0]  flow,

  // events
  input  logic         scan_ev_valid,
  input  logic [1:0]   scan_ev_type,
  input  logic         fifo_valid,
  input  logic         fifo_ready,
  input  logic [1:0]   fifo_type,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ready,
  output logic [31:0]  cfg_rdata,

  // table and class map
  output logic         tbl_we,
  output logic [7:0]   tbl_addr,
  output logic [255:0] tbl_wdata,
  output logic         cls_we,
  output logic [5:0]   cls_index,
  output logic [19:0]  cls_wdata,
  input  logic [19:0]  cls_rdata,

  // status
  input  logic         decoding,
  input  logic         copy_active,
  input  logic [25:0]  bytes_count,
  input  logic [25:0]  scanned_count,
  input  logic [25:0]  skipped_count,
  output logic         busy
);

  // ==========================================================================
  // Reset register and clock gate
  // ==========================================================================

  // The reset register runs on the ungated clock so that it always samples
  // the release, even while the gate below is closed.
  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  logic gate_enable;
  logic awake;

  // The port requests arrive late, so they join the enable last.
  assign awake       = rst | busy | fifo_valid;
  assign gate_enable = cfg_valid | in_valid | awake;

  gusto_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Beats, flow and busy
  // ==========================================================================

  logic start_accepted;
  logic body_end_sent;

  assign in_ready       = inflate_ready & !rst;
  assign start_accepted = in_valid & in_ready & in_start;
  assign body_end_sent  = fifo_valid & fifo_ready & (fifo_type == EV_BODY_END[1:0]);

  always_ff @(posedge gated_clk) begin
    if (start_accepted) begin
      flow <= in_flow;
    end
  end

  // Busy is stored inverted because the library flops have only an
  // inverting output, so the port is driven by the flop with no gate between.
  logic idle;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      idle <= 1'b1;
    end else if (start_accepted) begin
      idle <= 1'b0;
    end else if (body_end_sent) begin
      idle <= 1'b1;
    end
  end

  assign busy = !idle;

  // body and slow-path counters
  logic [31:0] bodies;
  logic [31:0] slow_paths;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bodies     <= '0;
      slow_paths <= '0;
    end else if (scan_ev_valid) begin
      if (scan_ev_type == EV_BODY_END[1:0]) begin
        bodies <= bodies + 32'd1;
      end
      if (scan_ev_type == EV_SLOW_PATH[1:0]) begin
        slow_paths <= slow_paths + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  // capture
  logic        access;
  logic        settle;
  logic [12:2] address;
  logic [31:0] wdata;
  logic        class_map_hit;
  logic        class_map_write;
  logic        table_write;
  logic        engine_hit;

  // The matcher's lookup register takes a class map index at the end of the
  // access cycle, so read data are captured one settle cycle later.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      access    <= 1'b0;
      settle    <= 1'b0;
      cfg_ready <= 1'b0;
    end else begin
      access    <= cfg_valid & !access & !settle & !cfg_ready;
      settle    <= access;
      cfg_ready <= settle;
    end
  end

  // The top holds cfg_write, cfg_addr and cfg_wdata from its request to
  // the ready cycle, so the capture and read data need no load enable. The
  // address is decoded before the capture to keep the decode off the class
  // map and table write enables.
  always_ff @(posedge gated_clk) begin
    address         <= cfg_addr[12:2];
    wdata           <= cfg_wdata;
    class_map_hit   <= (cfg_addr[15:8] == 8'h04);
    class_map_write <= cfg_write & (cfg_addr[15:8] == 8'h04);
    table_write     <= cfg_write & (cfg_addr[15:13] == 3'b100);
    engine_hit      <= (cfg_addr[15:10] == 6'b001000);
  end

  logic [2:0] word;

  assign word = address[4:2];

  // class map port
  assign cls_index = address[7:2];
  assign cls_we    = access & class_map_write;
  assign cls_wdata = {wdata[28:24], wdata[20:16], wdata[12:8], wdata[4:0]};

  // row staging, word 7 commits the row
  logic        stage_enable;
  logic        stage_clk;
  logic [31:0] stage [7];

  // The staging words load only on table writes, so they run on a clock of
  // their own behind the engine's gate.
  assign stage_enable = access & table_write;

  gusto_clock_gate u_stage_gate (
    .clk         (gated_clk),
    .enable      (stage_enable),
    .test_enable (test_mode),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (access & table_write & (word != 3'd7)) begin
      stage[word] <= wdata;
    end
  end

  assign tbl_we    = access & table_write & (word == 3'd7);
  assign tbl_addr  = address[12:5];
  assign tbl_wdata = {wdata, stage[6], stage[5], stage[4], stage[3], stage[2], stage[1], stage[0]};

  // read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (class_map_hit) begin
      read_value = {3'b000, cls_rdata[19:15], 3'b000, cls_rdata[14:10],
                    3'b000, cls_rdata[9:5],   3'b000, cls_rdata[4:0]};
    end else if (engine_hit) begin
      case (address[7:2])
        6'd0:    read_value = {29'd0, copy_active, decoding, busy};
        6'd1:    read_value = {6'd0, bytes_count};
        6'd2:    read_value = {6'd0, scanned_count};
        6'd3:    read_value = {6'd0, skipped_count};
        6'd4:    read_value = bodies;
        6'd5:    read_value = slow_paths;
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    cfg_rdata <= read_value;
  end

endmodule
