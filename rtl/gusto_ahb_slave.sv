// ============================================================================
// gusto_ahb_slave.sv
// AHB-Lite slave and fabric-domain registers
// ============================================================================

module gusto_ahb_slave
  import gusto_pkg::*;
#(
  parameter int NUM_ENGINES = 3
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_in_reset,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  // sequential and non-sequential transfers are served alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // core-domain access
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       transfer;
  logic       fabric_hit;
  logic       local_read_only;
  logic       class_map_hit;
  logic       table_hit;
  logic       engine_hit;
  logic       core_hit;
  logic       read_only;
  logic       write_only;
  logic       bad_access;
  logic [1:0] engine_index;

  assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;

  assign fabric_hit      = (ahb_haddr == ADDR_ID) | (ahb_haddr == ADDR_FSTATUS);
  assign local_read_only = (ahb_haddr[15:8] == 8'h01) & (ahb_haddr[7:0] >= 8'h04) & (ahb_haddr[7:0] <= 8'h14);
  assign class_map_hit   = (ahb_haddr[15:8] == 8'h04);
  assign table_hit       = (ahb_haddr[15:13] == 3'b100);
  assign engine_index    = ahb_haddr[9:8];
  assign engine_hit      = (ahb_haddr[15:10] == 6'b001000) & (ahb_haddr[7:0] <= 8'h14)
                         & (int'(engine_index) < NUM_ENGINES);

  assign core_hit   = (ahb_haddr == ADDR_ENABLE) | local_read_only | class_map_hit | table_hit | engine_hit;
  assign read_only  = fabric_hit | local_read_only | engine_hit;
  assign write_only = table_hit;
  assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00) | !(fabric_hit | core_hit)
                    | (ahb_hwrite & read_only) | (!ahb_hwrite & write_only);

  // The core reset view is taken through one more flop before any decision,
  // because it asserts asynchronously.
  logic core_down;

  always_ff @(posedge clk) begin
    core_down <= core_in_reset;
  end

  // ==========================================================================
  // Transfer sequence
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    ERROR_FIRST,
    WRITE_DATA,
    CORE_WAIT
  } state_t;

  state_t state;

  always_ff @(posedge clk) begin
    // A reset that meets the first cycle of an ERROR response at the port
    // completes it, because the master has already seen HRESP high with
    // HREADYOUT low.
    if (rst) begin
      state          <= IDLE;
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= ahb_hresp & !ahb_hreadyout;
      access_start   <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (transfer) begin
            if (bad_access | (core_hit & core_down)) begin
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR_FIRST;
            end else if (core_hit) begin
              ahb_hreadyout <= 1'b0;
              access_start  <= !ahb_hwrite;
              if (ahb_hwrite) begin
                state <= WRITE_DATA;
              end else begin
                state <= CORE_WAIT;
              end
            end
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state         <= IDLE;
        end

        WRITE_DATA: begin
          access_start <= 1'b1;
          state        <= CORE_WAIT;
        end

        CORE_WAIT: begin
          if (access_done) begin
            if (access_error) begin
              ahb_hresp <= 1'b1;
              state     <= ERROR_FIRST;
            end else begin
              ahb_hreadyout <= 1'b1;
              state         <= IDLE;
            end
          end else if (core_down) begin
            ahb_hresp <= 1'b1;
            state     <= ERROR_FIRST;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Access registers and read data
  // ==========================================================================

  always_ff @(posedge clk) begin
    if ((state == IDLE) & transfer) begin
      access_write   <= ahb_hwrite;
      access_address <= ahb_haddr;
    end
    if (state == WRITE_DATA) begin
      access_wdata <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == IDLE) & transfer & fabric_hit & !bad_access) begin
      ahb_hrdata <= (ahb_haddr == ADDR_ID) ? ID_VALUE : {31'd0, core_in_reset};
    end else if ((state == CORE_WAIT) & access_done & !access_error & !access_write) begin
      ahb_hrdata <= access_rdata;
    end
  end

endmodule
