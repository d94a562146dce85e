// ============================================================================
// gusto_ahb_master.sv
// AHB-Lite bench master and slave protocol checks
// ============================================================================

module gusto_ahb_master (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  output logic        ahb_hsel,
  output logic [15:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp,
  input  logic [31:0] ahb_hrdata
);

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;
  localparam int         WAIT_LIMIT    = 2000;
  localparam realtime    DRIVE_DELAY   = 0.1;

  // ==========================================================================
  // Bus state
  // ==========================================================================

  // The only slave on the bus gets its own hreadyout back as hready.
  assign ahb_hready = ahb_hreadyout;

  int   fabric_edge_count = 0;
  int   transfers_done    = 0;
  int   address_edge      = 0;
  logic data_phase        = 1'b0;
  logic error_first       = 1'b0;
  logic trace             = 1'b0;
  logic reset_acted       = 1'b0;
  logic reset_edge_pending = 1'b1;
  logic reset_error_second = 1'b0;

  initial begin
    trace      = $test$plusargs("ahb_trace");
    ahb_hsel   = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
    ahb_hwdata = '0;
  end

  task automatic fail(input string message);
    $display("BENCH FAIL: ahb: %s (time %0t, fabric edge %0d)", message, $realtime, fabric_edge_count);
    $fatal(1, "stopped on the failure above");
  endtask

  // edge n counts rising edges with fabric_rst_n sampled high since release
  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      fabric_edge_count <= 0;
    end else begin
      fabric_edge_count <= fabric_edge_count + 1;
    end
  end

  // master stops driving a transfer as soon as its reset asserts
  always @(negedge fabric_rst_n) begin
    ahb_hsel           = 1'b0;
    ahb_htrans         = HTRANS_IDLE;
    reset_edge_pending = 1'b1;
  end

  // ==========================================================================
  // Slave output checks
  // ==========================================================================

  always @(posedge fabric_clk) begin
    if (trace) begin
      $display("%t fabric edge %0d: rst_n=%0b hsel=%0b htrans=%0d haddr=%04h hwrite=%0b | hreadyout=%0b hresp=%0b hrdata=%08h",
               $realtime, fabric_edge_count + 1, fabric_rst_n, ahb_hsel, ahb_htrans, ahb_haddr, ahb_hwrite,
               ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
    // Outputs are judged from the second edge of each reset, the reset held
    // from power-up included, since the slave may take a reset at the first
    // edge after its assertion and then complete an ERROR response whose
    // first cycle was at that edge, from a random start too.
    if (!fabric_rst_n) begin
      if (reset_acted && !reset_edge_pending && (!ahb_hreadyout || (ahb_hresp && !reset_error_second))) begin
        fail($sformatf("slave in reset drives hreadyout=%0b hresp=%0b, expected 1 and OKAY", ahb_hreadyout, ahb_hresp));
      end
      reset_error_second <= reset_edge_pending && ahb_hresp && !ahb_hreadyout;
      reset_edge_pending = 1'b0;
      reset_acted <= 1'b1;
      data_phase  <= 1'b0;
      error_first <= 1'b0;
    end else begin
      if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
        fail($sformatf("ERROR response not completed in its second cycle (hreadyout=%0b hresp=%0b)", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hresp && ahb_hreadyout && !error_first) begin
        fail("ERROR response with hreadyout high in its first cycle");
      end
      if (!data_phase && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("wait state or ERROR with no data phase (hreadyout=%0b hresp=%0b)", ahb_hreadyout, ahb_hresp));
      end
      error_first <= ahb_hresp && !ahb_hreadyout;
      if (ahb_hreadyout) begin
        data_phase <= ahb_hsel && ahb_htrans[1];
      end
    end
  end

  // ==========================================================================
  // Transfers
  // ==========================================================================

  task automatic wait_edge_count(input int count);
    wait (fabric_rst_n && fabric_edge_count >= count);
  endtask

  // Outputs change DRIVE_DELAY after the edge that the task resumes on, away
  // from the edges that the design and the monitors sample. The address
  // phase is sampled at the first rising edge after the call. A fabric reset
  // ends the transfer.
  task automatic transfer(input  logic        write,
                          input  logic [15:0] address,
                          input  logic [2:0]  size,
                          input  logic [31:0] write_data,
                          output logic [31:0] read_data,
                          output logic        error,
                          output logic        aborted);
    int waited;
    read_data = '0;
    error     = 1'b0;
    aborted   = 1'b0;
    if (!fabric_rst_n) begin
      aborted = 1'b1;
      return;
    end

    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge fabric_clk);
    if (!fabric_rst_n) begin
      aborted = 1'b1;
      return;
    end
    address_edge = fabric_edge_count + 1;

    #(DRIVE_DELAY);
    ahb_hsel   = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = write ? write_data : 32'hDEAD_BEEF;
    waited = 0;
    forever begin
      @(posedge fabric_clk);
      if (!fabric_rst_n) begin
        aborted = 1'b1;
        return;
      end
      if (ahb_hreadyout) begin
        break;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("no response to %s of 0x%04h after %0d cycles", write ? "write" : "read", address, waited));
      end
    end
    read_data = ahb_hrdata;
    error     = ahb_hresp;
    transfers_done++;
  endtask

  task automatic write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    transfer(1'b1, address, HSIZE_WORD, value, unused, error, aborted);
    if (aborted) begin
      fail($sformatf("write of 0x%04h cut by a fabric reset", address));
    end
    if (error) begin
      fail($sformatf("write of 0x%08h to 0x%04h got ERROR, expected OKAY", value, address));
    end
  endtask

  task automatic read_word(input logic [15:0] address, output logic [31:0] value);
    logic error;
    logic aborted;
    transfer(1'b0, address, HSIZE_WORD, 32'h0, value, error, aborted);
    if (aborted) begin
      fail($sformatf("read of 0x%04h cut by a fabric reset", address));
    end
    if (error) begin
      fail($sformatf("read of 0x%04h got ERROR, expected OKAY", address));
    end
  endtask

  task automatic check_word(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_word(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", name, address, value, expected));
    end
  endtask

  task automatic expect_error(input logic write, input logic [15:0] address, input logic [2:0] size, input string why);
    logic [31:0] unused;
    logic        error;
    logic        aborted;
    transfer(write, address, size, 32'h1234_5678, unused, error, aborted);
    if (aborted || !error) begin
      fail($sformatf("%s of 0x%04h size %0d got OKAY, expected ERROR (%s)", write ? "write" : "read", address, size, why));
    end
  endtask

  // In back-to-back reads each address phase overlaps the previous data
  // phase and is held through its wait states.
  task automatic read_burst(input  logic [15:0] addresses [],
                            output logic [31:0] values [],
                            output logic        errors []);
    int count;
    int issued;
    int waited;
    count  = addresses.size();
    values = new[count];
    errors = new[count];
    if (count == 0) begin
      return;
    end
    #(DRIVE_DELAY);
    ahb_hsel   = 1'b1;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_haddr  = addresses[0];
    ahb_hwrite = 1'b0;
    ahb_hsize  = HSIZE_WORD;
    @(posedge fabric_clk);
    if (!fabric_rst_n) begin
      fail("burst cut by a fabric reset");
    end
    issued = 1;
    for (int index = 0; index < count; index++) begin
      #(DRIVE_DELAY);
      if (issued < count) begin
        ahb_haddr = addresses[issued];
        issued++;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = HTRANS_IDLE;
      end
      waited = 0;
      forever begin
        @(posedge fabric_clk);
        if (!fabric_rst_n) begin
          fail("burst cut by a fabric reset");
        end
        if (ahb_hreadyout) begin
          break;
        end
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("no response in burst at 0x%04h", addresses[index]));
        end
      end
      values[index] = ahb_hrdata;
      errors[index] = ahb_hresp;
      transfers_done++;
    end
  endtask

endmodule
