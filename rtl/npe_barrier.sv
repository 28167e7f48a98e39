// ---------------------------------------------------------------
// npe_barrier.sv : step barrier, step number and core ready state
// ---------------------------------------------------------------
module npe_barrier
  import npe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Chip sequencer
  input  logic             step_req,
  output logic             step_ack,

  // Control and status
  input  logic             run,
  input  logic             step_write,
  input  logic [15:0]      step_wdata,
  output logic [15:0]      step,
  output logic             armed,
  output logic             busy,
  output logic             core_ready,

  // Tiles, configuration and egress
  input  logic [TILES-1:0] tile_ready,
  input  logic [TILES-1:0] tile_done,
  input  logic             cfg_outstanding,
  output logic             cfg_hold,
  input  logic             egress_empty,

  // Step events
  output logic             step_advance,
  output logic             step_start
);

  typedef enum logic [2:0] {
    IDLE,
    ADVANCE,
    START,
    UPDATE,
    ACKNOWLEDGE
  } state_t;

  localparam int BLANK_BITS = $clog2(DONE_BLANK_CYCLES + 1);

  // ===============================================================
  // Local reset
  // ===============================================================

  // One register stage splits the core reset tree by unit
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ===============================================================
  // Request input register and arming
  // ===============================================================

  logic req_q;
  logic armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_q   <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      req_q <= step_req;
      if (!run) begin
        armed_q <= 1'b0;
      end else if (!req_q) begin
        armed_q <= 1'b1;
      end
    end
  end

  // ===============================================================
  // Done blanking and core ready state
  // ===============================================================

  // step_done is ignored for a few cycles after reset and after a start,
  // until the tiles' answer to that event has crossed the stations.
  logic [BLANK_BITS-1:0] blank_q;
  logic                  core_ready_q;
  logic                  all_ready;
  logic                  all_done;
  logic                  start_q;
  logic                  start_now;

  assign all_ready = &tile_ready;
  assign all_done  = &tile_done;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      blank_q      <= BLANK_BITS'(DONE_BLANK_CYCLES);
      core_ready_q <= 1'b0;
    end else begin
      if (start_now) begin
        blank_q <= BLANK_BITS'(DONE_BLANK_CYCLES);
      end else if (blank_q != '0) begin
        blank_q <= blank_q - 1'b1;
      end
      if (blank_q == '0 && all_done) begin
        core_ready_q <= 1'b1;
      end
    end
  end

  // ===============================================================
  // Handshake
  // ===============================================================

  state_t                       state_q;
  logic [STEP_REQ_TO_STAMP-2:0] advance_q;
  logic                         ack_q;
  logic                         take;
  logic                         finished;

  assign take      = state_q == IDLE && armed_q && req_q && core_ready_q;
  assign start_now = state_q == START && all_ready && !cfg_outstanding;
  assign finished  = state_q == UPDATE && blank_q == '0 && all_done && egress_empty;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      state_q   <= IDLE;
      advance_q <= '0;
      start_q   <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      advance_q <= {advance_q[STEP_REQ_TO_STAMP-3:0], take};
      start_q   <= start_now;
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= ADVANCE;
          end
        end
        ADVANCE: begin
          if (step_advance) begin
            state_q <= START;
          end
        end
        START: begin
          if (start_now) begin
            state_q <= UPDATE;
          end
        end
        UPDATE: begin
          if (finished) begin
            state_q <= ACKNOWLEDGE;
            ack_q   <= 1'b1;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_q) begin
            state_q <= IDLE;
            ack_q   <= 1'b0;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ===============================================================
  // Step number
  // ===============================================================

  // The third register behind the taking edge advances the step, so the
  // new number stands from the fourth edge after the one that sampled
  // step_req high.
  logic [15:0] step_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      step_q <= '0;
    end else if (step_advance) begin
      step_q <= step_q + 16'd1;
    end else if (step_write) begin
      step_q <= step_wdata;
    end
  end

  // ===============================================================
  // Outputs
  // ===============================================================

  // ack_q takes the reset an edge after rst_n_q falls, so the port is gated to be low from that edge
  assign step_ack     = ack_q && rst_n_q;
  assign step         = step_q;
  assign armed        = armed_q;
  assign busy         = state_q == ADVANCE || state_q == START || state_q == UPDATE;
  assign cfg_hold     = busy;
  assign core_ready   = core_ready_q;
  assign step_advance = advance_q[STEP_REQ_TO_STAMP-2];
  assign step_start   = start_q;

  // ===============================================================
  // Assertions
  // ===============================================================

  // The step advances on the fourth edge after the sample
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    $past(take, STEP_REQ_TO_STAMP-1) |-> step_advance);

  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    step_advance |=> step_q == $past(step_q) + 16'd1);

  // Start only with every tile ready and no configuration access open
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    start_q |-> $past(all_ready && !cfg_outstanding));

  // Acknowledge drops in the cycle after step_req is sampled low
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    (ack_q && !req_q) |=> !ack_q);

  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    !core_ready_q |-> state_q == IDLE);

endmodule
