// ============================================================================
// gusto_event_merge.sv
// Round-robin event merge with port credits, revision E
// ============================================================================

module gusto_event_merge
  import gusto_pkg::*;
#(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  // sources: engines, then the dispatcher; the engine field is replaced here
  input  logic [NUM_ENGINES-1:0] engine_valid,
  output logic [NUM_ENGINES-1:0] engine_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]            engine_data [NUM_ENGINES],
  input  logic                   dispatch_valid,
  output logic                   dispatch_ready,
  input  logic [63:0]            dispatch_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // port
  output logic                   ev_valid,
  output logic [63:0]            ev_data,
  input  logic                   ev_credit,

  // status
  output logic [7:0]             credits,
  output logic [NUM_ENGINES-1:0] end_held
);

  localparam int SOURCES = NUM_ENGINES + 1;

  // ==========================================================================
  // Credit count
  // ==========================================================================

  logic credit;
  logic grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= 1'b0;
    end else begin
      credit <= ev_credit;
    end
  end

  // The count holds at 255, so a receiver that keeps ev_credit high while
  // idle never wraps it back to zero. Both steps are formed from the count
  // alone because grant arrives late from the engines. They are written as
  // carry chains with keep, since synthesis would otherwise share one adder
  // behind the grant select.
  (* keep *) logic [7:0] credits_up;
  (* keep *) logic [7:0] credits_down;

  always_comb begin
    logic carry;
    logic borrow;
    carry  = (credits != 8'hFF);
    borrow = 1'b1;
    for (int i = 0; i < 8; i++) begin
      credits_up[i]   = credits[i] ^ carry;
      credits_down[i] = credits[i] ^ borrow;
      carry           = carry & credits[i];
      borrow          = borrow & !credits[i];
    end
  end

  // An and-or select rather than a mux, to keep the steps apart.
  logic [7:0] credits_next;

  assign credits_next = ({8{credit & !grant}} & credits_up)
                      | ({8{!credit & grant}} & credits_down)
                      | ({8{credit == grant}} & credits);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 8'd0;
    end else begin
      credits <= credits_next;
    end
  end

  // The policy engine returns credits two cycles after an event, so
  // grants stop below four credits.
  logic allowed;

  assign allowed = (credits >= 8'd4);

  // ==========================================================================
  // Engine holding registers
  // ==========================================================================

  // Engine ready comes from the holding register alone, so no path runs
  // from one engine's event queue through the arbitration into another
  // engine. An event popped in a cycle that another source wins waits here.
  logic [NUM_ENGINES-1:0] held;
  logic [61:0]            held_data [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] engine_request;
  logic [61:0]            engine_word [NUM_ENGINES];

  assign engine_ready   = ~held;
  assign engine_request = held | engine_valid;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_word[e] = held[e] ? held_data[e] : {engine_data[e][63:60], engine_data[e][57:0]};
    end
  end

  // The engine drops busy when its BODY_END is popped, so the top must keep
  // the engine busy while that event waits here.
  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      end_held[e] = held[e] & (held_data[e][61:58] == EV_BODY_END);
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] after_last;
  logic [SOURCES-1:0] masked;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] select;
  logic [1:0]         last;
  logic [1:0]         chosen;

  assign request = {dispatch_valid, engine_request};

  // lowest request above the last grant, else the lowest request
  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      after_last[i] = (i > int'(last));
    end
  end

  assign masked     = request & after_last;
  assign candidates = (|masked) ? masked : request;
  assign select     = candidates & (~candidates + 1'b1);

  always_comb begin
    chosen = '0;
    for (int i = 0; i < SOURCES; i++) begin
      if (select[i]) begin
        chosen = 2'(i);
      end
    end
  end

  // The dispatcher is the highest source, so it wins when no engine ahead of
  // it in the rotation requests. After its own grant every engine is ahead.
  logic [NUM_ENGINES-1:0] ahead;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      ahead[e] = (last == 2'(NUM_ENGINES)) | (e > int'(last));
    end
  end

  assign grant          = (|request) & allowed;
  assign dispatch_ready = allowed & dispatch_valid & !(|(engine_request & ahead));

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 2'(NUM_ENGINES);
    end else if (grant) begin
      last <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= engine_request & ~(grant ? select[NUM_ENGINES-1:0] : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (!held[e]) begin
        held_data[e] <= {engine_data[e][63:60], engine_data[e][57:0]};
      end
    end
  end

  // ==========================================================================
  // Port register
  // ==========================================================================

  logic [63:0] chosen_data;

  always_comb begin
    chosen_data = {dispatch_data[63:60], 2'd3, dispatch_data[57:0]};
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (select[e]) begin
        chosen_data = {engine_word[e][61:58], 2'(e), engine_word[e][57:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else begin
      ev_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      ev_data <= chosen_data;
    end
  end

endmodule
