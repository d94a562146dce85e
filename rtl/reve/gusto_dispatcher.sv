// ============================================================================
// gusto_dispatcher.sv
// Body start and beat routing, revision E
// ============================================================================

module gusto_dispatcher
  import gusto_pkg::*;
#(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [NUM_ENGINES-1:0] enable,

  // head beat
  input  logic                   beat_valid,
  output logic                   beat_ready,
  input  logic [127:0]           beat_data,
  input  logic [4:0]             beat_count,
  input  logic [15:0]            beat_flow,
  input  logic                   beat_start,
  input  logic                   beat_end,

  // engines
  output logic [NUM_ENGINES-1:0] in_valid,
  input  logic [NUM_ENGINES-1:0] in_ready,
  output logic [127:0]           in_data,
  output logic [4:0]             in_count,
  output logic                   in_start,
  output logic                   in_end,
  output logic                   in_abort,
  output logic [15:0]            in_flow,
  input  logic [NUM_ENGINES-1:0] busy,
  input  logic [NUM_ENGINES-1:0] end_held,

  // no-engine event
  output logic                   ev_valid,
  input  logic                   ev_ready,
  output logic [63:0]            ev_data,
  output logic                   ev_full_next,

  // status
  output logic [NUM_ENGINES-1:0] open,
  output logic [NUM_ENGINES-1:0] pending,
  output logic                   dropped_beat,
  output logic                   dropped_start
);

  logic [NUM_ENGINES-1:0][15:0] flow;

  // ==========================================================================
  // Engine state
  // ==========================================================================

  logic [NUM_ENGINES-1:0] same_flow;
  logic [NUM_ENGINES-1:0] hit;
  logic                   any_hit;
  logic                   out_free;

  assign pending = in_valid;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      same_flow[e] = (flow[e] == beat_flow);
    end
  end

  assign hit     = open & same_flow;
  assign any_hit = |hit;

  // The output register is shared by every engine and holds one beat.
  assign out_free = !(|in_valid) | (|(in_valid & in_ready));

  // ==========================================================================
  // Decision for every busy pattern
  // ==========================================================================

  // A start that hits an open engine aborts its body. A start without a hit
  // waits for a draining engine of its flow, takes the first idle engine,
  // waits for any draining engine, or is dropped. A BODY_END held in the
  // merge counts as busy.
  logic body_beat;
  logic restart;
  logic new_body;
  logic drop_beat;

  assign body_beat = beat_valid & !beat_start & any_hit;
  assign restart   = beat_valid & beat_start & any_hit;
  assign new_body  = beat_valid & beat_start & !any_hit;
  assign drop_beat = beat_valid & !beat_start & !any_hit;

  // Engine busy arrives late, so the decision is formed from registered
  // state for each busy pattern and the pattern seen only selects one. The
  // outcomes carry keep so that synthesis leaves busy at the end of the cone
  // instead of merging it into the flow compare.
  localparam int PATTERNS = 2 ** NUM_ENGINES;

  (* keep *) logic [PATTERNS-1:0]    load_for;
  (* keep *) logic [PATTERNS-1:0]    pass_for;
  (* keep *) logic [PATTERNS-1:0]    drop_start_for;
  (* keep *) logic [PATTERNS-1:0]    taken_for;
  (* keep *) logic [PATTERNS-1:0]    refused_for;
  (* keep *) logic [NUM_ENGINES-1:0] valid_for [PATTERNS];

  always_comb begin
    logic [NUM_ENGINES-1:0] active;
    logic [NUM_ENGINES-1:0] same_draining;
    logic [NUM_ENGINES-1:0] idle;
    logic [NUM_ENGINES-1:0] first_idle;
    logic                   start_send;
    for (int p = 0; p < PATTERNS; p++) begin
      active            = NUM_ENGINES'(p) | end_held | in_valid;
      same_draining     = active & ~open & same_flow;
      idle              = enable & ~open & ~active;
      first_idle        = idle & (~idle + 1'b1);
      start_send        = !(|same_draining) & (|idle);
      pass_for[p]       = body_beat | (new_body & start_send);
      load_for[p]       = restart | pass_for[p];
      drop_start_for[p] = new_body & !(|(active & ~open)) & !(|idle) & !ev_valid;
      taken_for[p]      = pass_for[p] | drop_start_for[p] | drop_beat;
      refused_for[p]    = drop_start_for[p] | drop_beat;
      valid_for[p]      = !load_for[p] ? '0 : any_hit ? hit : first_idle;
    end
  end

  // late select
  logic                   load;
  logic                   drop_start;
  logic [NUM_ENGINES-1:0] target;

  assign load       = load_for[busy];
  assign drop_start = drop_start_for[busy];
  assign target     = valid_for[busy];

  assign beat_ready    = out_free ? taken_for[busy] : refused_for[busy];
  assign dropped_beat  = drop_beat;
  assign dropped_start = drop_start;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else if (out_free) begin
      in_valid <= target;
    end
  end

  // Only the load enable waits for busy and in_ready, the fields do not.
  always_ff @(posedge clk) begin
    if (out_free & load) begin
      in_data  <= beat_data;
      in_count <= restart ? 5'd0 : beat_count;
      in_start <= beat_start & !any_hit;
      in_end   <= restart | beat_end;
      in_abort <= restart;
      in_flow  <= beat_flow;
    end
  end

  // open bits and flows
  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        flow[e] <= '0;
      end
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        if (out_free & target[e]) begin
          open[e] <= !restart & !beat_end;
          if (new_body) begin
            flow[e] <= beat_flow;
          end
        end
      end
    end
  end

  // ==========================================================================
  // No-engine event register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_valid <= 1'b0;
    end else if (drop_start) begin
      ev_valid <= 1'b1;
    end else if (ev_ready) begin
      ev_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_start) begin
      ev_data <= {EV_SLOW_PATH, 2'd3, beat_flow, SLOW_NO_ENGINE, 12'd0, 26'd0};
    end
  end

  assign ev_full_next = drop_start | (ev_valid & !ev_ready);

endmodule
