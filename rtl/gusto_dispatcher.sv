// ============================================================================
// gusto_dispatcher.sv
// Body start and beat routing to the engines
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

  logic [15:0] flow [NUM_ENGINES];

  // ==========================================================================
  // Engine state
  // ==========================================================================

  logic [NUM_ENGINES-1:0] active;
  logic [NUM_ENGINES-1:0] same_flow;
  logic [NUM_ENGINES-1:0] hit;
  logic [NUM_ENGINES-1:0] same_draining;
  logic [NUM_ENGINES-1:0] idle;
  logic [NUM_ENGINES-1:0] first_idle;
  logic                   draining;
  logic                   out_free;

  assign pending = in_valid;
  assign active  = busy | in_valid;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      same_flow[e] = (flow[e] == beat_flow);
    end
  end

  assign hit           = open & same_flow;
  assign same_draining = active & ~open & same_flow;
  assign idle          = enable & ~open & ~active;
  assign draining      = |(active & ~open);
  assign first_idle    = idle & (~idle + 1'b1);

  // The output register is shared by every engine and holds one beat.
  assign out_free = !(|in_valid) | (|(in_valid & in_ready));

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic                   send;
  logic                   abort;
  logic                   drop_start;
  logic                   drop_beat;
  logic [NUM_ENGINES-1:0] target;

  always_comb begin
    send       = 1'b0;
    abort      = 1'b0;
    drop_start = 1'b0;
    drop_beat  = 1'b0;
    target     = '0;
    if (beat_valid) begin
      if (beat_start) begin
        if (|hit) begin
          abort  = out_free;
          target = hit;
        end else if (|same_draining) begin
          // wait for the last body of this flow to end
        end else if (|idle) begin
          send   = out_free;
          target = first_idle;
        end else if (draining) begin
          // wait for an engine to drain
        end else begin
          drop_start = !ev_valid;
        end
      end else if (|hit) begin
        send   = out_free;
        target = hit;
      end else begin
        drop_beat = 1'b1;
      end
    end
  end

  assign beat_ready    = send | drop_start | drop_beat;
  assign dropped_beat  = drop_beat;
  assign dropped_start = drop_start;

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= '0;
    end else if (out_free) begin
      in_valid <= (send | abort) ? target : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send | abort) begin
      in_data  <= beat_data;
      in_count <= abort ? 5'd0 : beat_count;
      in_start <= send & beat_start;
      in_end   <= abort | beat_end;
      in_abort <= abort;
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
        if (target[e] & abort) begin
          open[e] <= 1'b0;
        end else if (target[e] & send) begin
          open[e] <= !beat_end;
          if (beat_start) begin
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
