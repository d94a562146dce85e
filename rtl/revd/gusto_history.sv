// ============================================================================
// gusto_history.sv
// Two gated history banks on one shared address
// ============================================================================

module gusto_history (
  input  logic         clk,
  input  logic         test_mode,
  input  logic [1:0]   clock_enable,
  input  logic         read_enable,
  input  logic         write_request,
  input  logic         write_bank,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] bank0_data,
  output logic [255:0] bank1_data
);

  logic bank0_clk;
  logic bank1_clk;
  logic bank0_enable;
  logic bank1_enable;
  logic bank0_write;
  logic bank1_write;

  // bank clocks
  gusto_clock_gate u_bank0_gate (
    .clk         (clk),
    .enable      (clock_enable[0]),
    .test_enable (test_mode),
    .gated_clk   (bank0_clk)
  );

  gusto_clock_gate u_bank1_gate (
    .clk         (clk),
    .enable      (clock_enable[1]),
    .test_enable (test_mode),
    .gated_clk   (bank1_clk)
  );

  // Both banks read together. A waiting write goes to one bank in a cycle
  // without a read, and the enables skip that condition because a read
  // enables both banks anyway.
  assign bank0_write  = write_request & ~read_enable & ~write_bank;
  assign bank1_write  = write_request & ~read_enable & write_bank;
  assign bank0_enable = read_enable | (write_request & ~write_bank);
  assign bank1_enable = read_enable | (write_request & write_bank);

  // Both macros take the same address net, so no hold buffer can be placed
  // on one bank's branch of the skip decision path.
  gusto_sram_256x256 u_bank0 (
    .clk   (bank0_clk),
    .ce    (bank0_enable),
    .we    (bank0_write),
    .addr  (address),
    .wdata (write_data),
    .rdata (bank0_data)
  );

  gusto_sram_256x256 u_bank1 (
    .clk   (bank1_clk),
    .ce    (bank1_enable),
    .we    (bank1_write),
    .addr  (address),
    .wdata (write_data),
    .rdata (bank1_data)
  );

endmodule
