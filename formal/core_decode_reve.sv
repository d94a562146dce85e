// ============================================================================
// core_decode_reve.sv
// Core registers against a mutant, on mapped reads
// ============================================================================

module gusto_core_decode_reve (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        write,
  input  logic [15:0] address,
  input  logic [31:0] wdata,
  input  logic [1:0]  cfg_ready,
  input  logic [31:0] cfg_rdata0,
  input  logic [31:0] cfg_rdata1,
  input  logic [1:0]  busy,
  input  logic [1:0]  open,
  input  logic [1:0]  pending,
  input  logic [7:0]  credits,
  input  logic        dropped_beat,
  input  logic        dropped_start,
  input  logic        event_sent
);

  localparam int NUM_ENGINES = 2;

  logic [31:0] cfg_rdata [NUM_ENGINES];

  assign cfg_rdata[0] = cfg_rdata0;
  assign cfg_rdata[1] = cfg_rdata1;

  // outputs of both copies
  logic        done [2];
  logic        error [2];
  logic [31:0] rdata [2];
  logic [1:0]  cfg_valid [2];
  logic        cfg_write [2];
  logic [15:0] cfg_addr [2];
  logic [31:0] cfg_wdata [2];
  logic [1:0]  enable [2];

  gusto_core_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_reference (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .write         (write),
    .address       (address),
    .wdata         (wdata),
    .done          (done[0]),
    .error         (error[0]),
    .rdata         (rdata[0]),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write[0]),
    .cfg_addr      (cfg_addr[0]),
    .cfg_wdata     (cfg_wdata[0]),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .enable        (enable[0]),
    .busy          (busy),
    .open          (open),
    .pending       (pending),
    .credits       (credits),
    .dropped_beat  (dropped_beat),
    .dropped_start (dropped_start),
    .event_sent    (event_sent)
  );

  gusto_core_regs_mutant #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_mutant (
    .clk           (clk),
    .rst           (rst),
    .start         (start),
    .write         (write),
    .address       (address),
    .wdata         (wdata),
    .done          (done[1]),
    .error         (error[1]),
    .rdata         (rdata[1]),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write[1]),
    .cfg_addr      (cfg_addr[1]),
    .cfg_wdata     (cfg_wdata[1]),
    .cfg_ready     (cfg_ready),
    .cfg_rdata     (cfg_rdata),
    .enable        (enable[1]),
    .busy          (busy),
    .open          (open),
    .pending       (pending),
    .credits       (credits),
    .dropped_beat  (dropped_beat),
    .dropped_start (dropped_start),
    .event_sent    (event_sent)
  );

  // Every read that the fabric path hands over lies in this map, which
  // register_path_reve.sv checks on the AHB slave and the crossing.
  always_comb begin
    if (start && !write) begin
      assume (((address[15:8] == 8'h01) && (address[7:0] <= 8'h14))
              || (address[15:8] == 8'h04)
              || ((address[15:10] == 6'b001000) && (address[7:0] <= 8'h14)
                  && (int'(address[9:8]) < NUM_ENGINES)));
    end
  end

  // every output in every cycle
  always_comb begin
    assert (done[0] == done[1]);
    assert (error[0] == error[1]);
    assert (rdata[0] == rdata[1]);
    assert (cfg_valid[0] == cfg_valid[1]);
    assert (cfg_write[0] == cfg_write[1]);
    assert (cfg_addr[0] == cfg_addr[1]);
    assert (cfg_wdata[0] == cfg_wdata[1]);
    assert (enable[0] == enable[1]);
  end

endmodule
