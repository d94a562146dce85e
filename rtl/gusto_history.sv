// ============================================================================
// gusto_history.sv
// Two history banks on one shared address
// ============================================================================

module gusto_history (
  input  logic         clk,
  input  logic         read_enable,
  input  logic         write_request,
  input  logic         write_bank,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] bank0_data,
  output logic [255:0] bank1_data
);

  logic bank0_enable;
  logic bank1_enable;
  logic bank0_write;
  logic bank1_write;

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
    .clk   (clk),
    .ce    (bank0_enable),
    .we    (bank0_write),
    .addr  (address),
    .wdata (write_data),
    .rdata (bank0_data)
  );

  gusto_sram_256x256 u_bank1 (
    .clk   (clk),
    .ce    (bank1_enable),
    .we    (bank1_write),
    .addr  (address),
    .wdata (write_data),
    .rdata (bank1_data)
  );

endmodule
