// ============================================================================
// register_path_reve.sv
// Fabric register path, reads held for the core
// ============================================================================

module gusto_register_path_reve (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst_n_sync,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  input  logic        acknowledge,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  localparam int NUM_ENGINES = 2;

  logic        core_up_fabric;
  logic        core_in_reset;
  logic        access_start;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        request;
  logic        held_write;
  logic [15:0] held_address;

  // The fabric view of the core reset asserts at once and holds for two
  // fabric edges after release, as in gusto_dpi. A free core_in_reset could
  // pulse for one cycle, which the view never does.
  gusto_reset_sync u_core_view_sync (
    .clk       (clk),
    .rst_n_in  (core_rst_n_sync),
    .rst_n_out (core_up_fabric)
  );

  assign core_in_reset = !core_up_fabric;

  gusto_ahb_slave #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_ahb_slave (
    .clk            (clk),
    .rst            (rst),
    .core_in_reset  (core_in_reset),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     (),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  gusto_reg_crossing_fabric u_crossing_fabric (
    .clk           (clk),
    .rst           (rst),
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
    .held_wdata    (),
    .acknowledge   (acknowledge),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  // The core takes the held access while request is high. A read must lie
  // where the core decode finds a local register, the class map or an
  // engine, which is the map of core_decode_reve.sv.
  always_comb begin
    if (request && !held_write) begin
      assert (((held_address[15:8] == 8'h01) && (held_address[7:0] <= 8'h14))
              || (held_address[15:8] == 8'h04)
              || ((held_address[15:10] == 6'b001000) && (held_address[7:0] <= 8'h14)
                  && (int'(held_address[9:8]) < NUM_ENGINES)));
    end
  end

endmodule
