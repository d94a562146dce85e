// ============================================================================
// gusto_core_regs.sv
// Core-domain registers and engine access, revision E
// ============================================================================

module gusto_core_regs
  import gusto_pkg::*;
#(
  parameter int NUM_ENGINES = 3
) (
  input  logic                   clk,
  input  logic                   rst,

  // access from the crossing
  input  logic                   start,
  input  logic                   write,
  input  logic [15:0]            address,
  input  logic [31:0]            wdata,
  output logic                   done,
  output logic                   error,
  output logic [31:0]            rdata,

  // engine configuration
  output logic [NUM_ENGINES-1:0] cfg_valid,
  output logic                   cfg_write,
  output logic [15:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [NUM_ENGINES-1:0] cfg_ready,
  input  logic [31:0]            cfg_rdata [NUM_ENGINES],

  // status and counters
  output logic [NUM_ENGINES-1:0] enable,
  input  logic [NUM_ENGINES-1:0] busy,
  input  logic [NUM_ENGINES-1:0] open,
  input  logic [NUM_ENGINES-1:0] pending,
  input  logic [7:0]             credits,
  input  logic                   dropped_beat,
  input  logic                   dropped_start,
  input  logic                   event_sent
);

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] dropped_beats;
  logic [31:0] no_engine;
  logic [31:0] events;
  logic        count_beat;
  logic        count_start;
  logic [2:0]  low_full;

  // The drop strobes are taken through a flop first, to keep the
  // dispatcher decision out of the counter carry chains.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_beat  <= 1'b0;
      count_start <= 1'b0;
    end else begin
      count_beat  <= dropped_beat;
      count_start <= dropped_start;
    end
  end

  // Each count is split in halves. A flag set one count ahead marks a low
  // half of all ones, so the upper carry needs no 16-bit reduction.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropped_beats <= '0;
      low_full[0]   <= 1'b0;
    end else if (count_beat) begin
      dropped_beats[15:0]  <= dropped_beats[15:0] + 16'd1;
      dropped_beats[31:16] <= dropped_beats[31:16] + {15'd0, low_full[0]};
      low_full[0]          <= (dropped_beats[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      no_engine   <= '0;
      low_full[1] <= 1'b0;
    end else if (count_start) begin
      no_engine[15:0]  <= no_engine[15:0] + 16'd1;
      no_engine[31:16] <= no_engine[31:16] + {15'd0, low_full[1]};
      low_full[1]      <= (no_engine[15:0] == 16'hFFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      events      <= '0;
      low_full[2] <= 1'b0;
    end else if (event_sent) begin
      events[15:0]  <= events[15:0] + 16'd1;
      events[31:16] <= events[31:16] + {15'd0, low_full[2]};
      low_full[2]   <= (events[15:0] == 16'hFFFE);
    end
  end

  // ==========================================================================
  // Access capture and decode
  // ==========================================================================

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ENGINE
  } state_t;

  state_t      state;
  logic        access_write;
  logic [15:0] access_address;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (start) begin
      access_write   <= write;
      access_address <= address;
      access_wdata   <= wdata;
    end
  end

  logic       local_hit;
  logic       class_map_hit;
  logic       table_hit;
  logic       engine_hit;
  logic [1:0] engine_index;
  logic       engine_exists;
  (* keep *)
  logic       stopped;
  logic       refused;

  assign local_hit     = (access_address[15:8] == 8'h01) & (access_address[7:0] <= 8'h14);
  assign class_map_hit = (access_address[15:8] == 8'h04);
  assign table_hit     = (access_address[15:13] == 3'b100);
  assign engine_hit    = (access_address[15:10] == 6'b001000) & (access_address[7:0] <= 8'h14);
  assign engine_index  = access_address[9:8];
  assign engine_exists = (int'(engine_index) < NUM_ENGINES);

  // Tables and class maps are reached only while every engine is stopped and
  // empty. A class map read uses the matcher's lookup port, so it is refused
  // under the same condition as the writes.
  assign stopped = !(|enable) & !(|pending);
  assign refused = !stopped | (|busy);

  // local read value
  logic [31:0] local_value;

  always_comb begin
    local_value = '0;
    case (access_address)
      ADDR_ENABLE:   local_value[NUM_ENGINES-1:0] = enable;
      ADDR_STATUS:   local_value = {16'd0, 8'(open), 8'(busy)};
      ADDR_CREDITS:  local_value = {24'd0, credits};
      ADDR_DROPPED:  local_value = dropped_beats;
      ADDR_NOENGINE: local_value = no_engine;
      ADDR_EVENTS:   local_value = events;
      default:       local_value = '0;
    endcase
  end

  // ==========================================================================
  // Access sequence
  // ==========================================================================

  logic                   engine_access;
  logic                   decode_error;
  (* keep *)
  logic                   access_found;
  (* keep *)
  logic                   bad_access;
  (* keep *)
  logic                   guarded;
  logic [NUM_ENGINES-1:0] targets;
  logic [NUM_ENGINES-1:0] remaining;

  // Engine busy arrives late, so the decode is formed without it and the
  // refusal of a guarded access is applied last. The decode terms carry keep
  // to hold that order through synthesis.
  always_comb begin
    access_found = 1'b0;
    bad_access   = 1'b0;
    guarded      = 1'b0;
    targets      = '0;
    if (local_hit) begin
      bad_access = access_write & (access_address != ADDR_ENABLE);
    end else if (class_map_hit & access_write) begin
      guarded      = 1'b1;
      access_found = 1'b1;
      targets      = '1;
    end else if (class_map_hit) begin
      guarded      = 1'b1;
      access_found = 1'b1;
      targets[0]   = 1'b1;
    end else if (table_hit & access_write) begin
      guarded      = 1'b1;
      access_found = 1'b1;
      targets      = '1;
    end else if (engine_hit & engine_exists & !access_write) begin
      access_found = 1'b1;
      for (int e = 0; e < NUM_ENGINES; e++) begin
        targets[e] = (engine_index == 2'(e));
      end
    end else begin
      bad_access = 1'b1;
    end
  end

  assign engine_access = access_found & !(guarded & refused);
  assign decode_error  = bad_access | (guarded & refused);

  assign remaining = cfg_valid & ~cfg_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      cfg_valid <= '0;
      done      <= 1'b0;
      enable    <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (engine_access) begin
            cfg_valid <= targets;
            state     <= ENGINE;
          end else begin
            done  <= 1'b1;
            state <= IDLE;
          end
          if (access_write & local_hit & !decode_error) begin
            enable <= access_wdata[NUM_ENGINES-1:0];
          end
        end

        ENGINE: begin
          cfg_valid <= remaining;
          if (remaining == '0) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // response
  logic        status_offset;
  logic [31:0] engine_value;

  // An engine's own busy bit drops as its BODY_END enters the merge, so the
  // STATUS busy bit of an engine read is the top's busy, which also counts
  // a BODY_END held in the merge.
  assign status_offset = (access_address[7:0] == 8'h00);

  always_comb begin
    engine_value = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (cfg_valid[e] & cfg_ready[e]) begin
        engine_value    = cfg_rdata[e];
        engine_value[0] = cfg_rdata[e][0] | (status_offset & busy[e]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      error <= decode_error;
      rdata <= local_value;
    end else if ((state == ENGINE) & !access_write & (|(cfg_valid & cfg_ready))) begin
      rdata <= engine_value;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr  = access_address;
  assign cfg_wdata = access_wdata;

endmodule
