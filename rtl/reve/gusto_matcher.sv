// ============================================================================
// gusto_matcher.sv
// Byte class, automaton step and match detection, revision E
// ============================================================================

module gusto_matcher (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  // byte stream
  input  logic         in_valid,
  input  logic [1:0]   in_kind,
  input  logic [7:0]   in_byte,
  input  logic [25:0]  in_position,
  input  logic         in_literal,
  input  logic [5:0]   in_limit,
  input  logic [1:0]   in_slot,
  input  logic [1:0]   in_tag,
  // table and class map access
  input  logic         tbl_we,
  input  logic [7:0]   tbl_addr,
  input  logic [255:0] tbl_wdata,
  input  logic         cls_we,
  input  logic [5:0]   cls_index,
  input  logic [19:0]  cls_wdata,
  output logic [19:0]  cls_rdata,
  // result of each scanned byte
  output logic         out_valid,
  output logic [5:0]   out_depth,
  output logic         out_flag,
  output logic [15:0]  out_id,
  output logic [25:0]  out_position,
  output logic [1:0]   out_slot,
  output logic [3:0]   out_lane,
  output logic         out_match,
  output logic         out_head_done,
  output logic [1:0]   out_tag,
  output logic [1:0]   scan_pending,
  output logic [2:0]   slot_pending,
  output logic         busy
);

  import gusto_pkg::NUM_CLASSES;
  import gusto_pkg::ROW_DEPTH_LSB;
  import gusto_pkg::ROW_FLAG_BIT;
  import gusto_pkg::ROW_ID_LSB;

  localparam logic [1:0] KIND_SCAN    = 2'd0;
  localparam logic [1:0] KIND_RESTART = 2'd2;

  localparam int META_BITS = 26 + 1 + 6 + 2 + 2;

  // ==========================================================================
  // Stage 0: byte register
  // ==========================================================================

  logic                 m0_valid;
  logic [1:0]           m0_kind;
  logic [1:0]           m0_entry;
  logic [META_BITS-1:0] m0_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
    end else begin
      m0_valid <= in_valid;
    end
  end

  // Configuration reads share the class map's lookup port, which is free
  // then because class map reads are refused while an engine is enabled or
  // busy. Without a byte the lookup register takes cls_index.
  logic [5:0] class_index;

  always_ff @(posedge clk) begin
    m0_kind     <= in_kind;
    m0_entry    <= in_byte[1:0];
    m0_meta     <= {in_position, in_literal, in_limit, in_slot, in_tag};
    class_index <= in_valid ? in_byte[7:2] : cls_index;
  end

  // ==========================================================================
  // Stage 1: class register and automaton step
  // ==========================================================================

  logic [4:0]             m0_class;
  logic [19:0]            class_group;
  logic                   m1_valid;
  logic [1:0]             m1_kind;
  logic [NUM_CLASSES-1:0] m1_class_select;
  logic [META_BITS-1:0]   m1_meta;

  gusto_class_map u_class_map (
    .clk          (clk),
    .test_mode    (test_mode),
    .write_enable (cls_we),
    .write_index  (cls_index),
    .write_data   (cls_wdata),
    .read_index   (class_index),
    .read_data    (class_group)
  );

  assign cls_rdata = class_group;
  assign m0_class  = class_group[5*m0_entry +: 5];

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
    end
  end

  always_ff @(posedge clk) begin
    m1_kind <= m0_kind;
    m1_meta <= m0_meta;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      m1_class_select[c] <= (m0_class == 5'(c));
    end
  end

  // The row of the previous state is on the table output. A one-hot class
  // keeps the 28-to-1 selection to an and-or tree in the one-cycle loop.
  logic [255:0] row;
  logic [7:0]   next_state;
  logic [7:0]   held_state;
  logic [7:0]   table_address;
  logic         step;
  logic         restart;

  always_comb begin
    next_state = 8'd0;
    for (int c = 0; c < NUM_CLASSES; c++) begin
      next_state = next_state | (row[8*c +: 8] & {8{m1_class_select[c]}});
    end
  end

  assign step    = m1_valid & (m1_kind != KIND_RESTART);
  assign restart = m1_valid & (m1_kind == KIND_RESTART);

  always_comb begin
    if (tbl_we) begin
      table_address = tbl_addr;
    end else if (step) begin
      table_address = next_state;
    end else if (restart) begin
      table_address = 8'd0;
    end else begin
      table_address = held_state;
    end
  end

  // Without a byte the current state is read again, so the table output
  // always holds its row.
  always_ff @(posedge clk) begin
    if (rst) begin
      held_state <= 8'd0;
    end else if (!tbl_we) begin
      held_state <= table_address;
    end
  end

  gusto_sram_256x256 u_table (
    .clk   (clk),
    .ce    (1'b1),
    .we    (tbl_we),
    .addr  (table_address),
    .wdata (tbl_wdata),
    .rdata (row)
  );

  // ==========================================================================
  // Stage 2: row of the new state
  // ==========================================================================

  logic                 m2_valid;
  logic [1:0]           m2_kind;
  logic [25:0]          m2_position;
  logic                 m2_literal;
  logic [5:0]           m2_limit;
  logic                 m2_scan;

  always_ff @(posedge clk) begin
    if (rst) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= m1_valid;
    end
  end

  always_ff @(posedge clk) begin
    m2_kind <= m1_kind;
    {m2_position, m2_literal, m2_limit, out_slot, out_tag} <= m1_meta;
  end

  assign m2_scan      = m2_valid & (m2_kind == KIND_SCAN);
  assign out_valid    = m2_scan;
  assign out_depth    = row[ROW_DEPTH_LSB +: 6];
  assign out_flag     = row[ROW_FLAG_BIT];
  assign out_id       = row[ROW_ID_LSB +: 16];
  assign out_position = m2_position;
  assign out_lane     = m2_position[3:0];

  // The depth arrives late from the table output and the limit is a
  // register, so the compare is a two-level lookahead over three-bit
  // halves. The halves are kept because synthesis would otherwise map the
  // compare as a ripple from the low bit.
  logic [5:0] depth_greater;
  logic [5:1] depth_equal;
  (* keep *) logic upper_greater;
  (* keep *) logic upper_equal;
  (* keep *) logic lower_greater;
  logic       depth_above;

  assign depth_greater = out_depth & ~m2_limit;
  assign depth_equal   = ~(out_depth[5:1] ^ m2_limit[5:1]);
  assign upper_greater = depth_greater[5] | (depth_equal[5] & depth_greater[4])
                       | (depth_equal[5] & depth_equal[4] & depth_greater[3]);
  assign upper_equal   = &depth_equal[5:3];
  assign lower_greater = depth_greater[2] | (depth_equal[2] & depth_greater[1])
                       | (depth_equal[2] & depth_equal[1] & depth_greater[0]);
  assign depth_above   = upper_greater | (upper_equal & lower_greater);

  // A copied byte reports only when the state's string reaches back before
  // the copy, that is when the depth exceeds the copy bytes so far.
  assign out_match     = m2_scan & out_flag & (m2_literal | depth_above);
  assign out_head_done = m2_scan & ~m2_literal & ~depth_above;

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  logic       in_scan;
  logic       m0_scan;
  logic       m1_scan;
  logic [1:0] m0_slot;
  logic [1:0] m1_slot;

  assign in_scan = in_valid & (in_kind == KIND_SCAN);
  assign m0_scan = m0_valid & (m0_kind == KIND_SCAN);
  assign m1_scan = m1_valid & (m1_kind == KIND_SCAN);
  assign m0_slot = m0_meta[3:2];
  assign m1_slot = m1_meta[3:2];

  // The copy unit's production decision starts on these counts, so they
  // are formed one stage ahead from the bytes entering each stage and
  // registered. They equal the sums over m0, m1 and m2 in every cycle.
  logic [1:0] pending_count;
  logic [2:0] pending_slots;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_count <= 2'd0;
      pending_slots <= 3'd0;
    end else begin
      pending_count <= 2'(in_scan) + 2'(m0_scan) + 2'(m1_scan);
      for (int s = 0; s < 3; s++) begin
        pending_slots[s] <= (in_scan & (in_slot == 2'(s)))
                          | (m0_scan & (m0_slot == 2'(s)))
                          | (m1_scan & (m1_slot == 2'(s)));
      end
    end
  end

  // buffer words with a depth still in flight
  assign scan_pending = pending_count;
  assign slot_pending = pending_slots;
  assign busy         = m0_valid | m1_valid | m2_valid;

endmodule
