// ---------------------------------------------------------------
// npe_ingress.sv : ingress register, event decode and tile queues
// ---------------------------------------------------------------
module npe_ingress
  import npe_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        core_ready,

  // Router ingress
  input  logic                        ingress_valid,
  input  logic [7:0]                  ingress_keep,
  input  logic [255:0]                ingress_data,
  output logic                        ingress_ready,

  // Step slot from the barrier
  input  logic                        step_advance,
  input  logic                        step_write,
  input  logic [2:0]                  step_write_slot,

  // Drop count
  input  logic                        drops_write,
  input  logic [31:0]                 drops_wdata,
  input  logic                        drops_clear,
  output logic [31:0]                 drops,

  // Beats toward the stations
  output logic [TILES-1:0]            beat_valid,
  output logic [TILES-1:0][3:0]       beat_keep,
  output logic [TILES-1:0][3:0][29:0] beat_data,
  output logic [TILES-1:0]            beat_mark,
  input  logic [TILES-1:0]            beat_ready
);

  // ===============================================================
  // Local reset
  // ===============================================================

  // One register stage splits the core reset tree by unit
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ===============================================================
  // Ingress register
  // ===============================================================

  // The data register loads every cycle, since a beat is decoded in the
  // cycle after it is taken and never waits here. The tile flags of each
  // slot, and their ranks and counts within each half beat, are formed on
  // the way in, because the queue write leaves no time for them later.
  localparam int NEURON_LIMIT = LANES * LANE_DEPTH;

  logic                       ready_q;
  logic                       accept;
  logic [7:0]                 legal;
  logic [TILES-1:0][7:0]      tile_mask;
  logic [TILES-1:0][7:0]      in_mask;
  logic [TILES-1:0][1:0][2:0] in_count;
  logic [7:0][29:0]           in_data_q;
  logic [TILES-1:0][7:0]      in_mask_q;
  logic [TILES-1:0][7:0][1:0] in_rank_q;
  logic [TILES-1:0][1:0][2:0] in_count_q;
  logic [7:0]                 in_drop_q;

  // ready_q takes the reset an edge after rst_n_q falls, so the port is gated to be low from that edge
  assign ingress_ready = ready_q && rst_n_q;
  assign accept        = ingress_valid && ingress_ready;

  for (genvar k = 0; k < 8; k++) begin : gen_flag
    logic [1:0] tile;
    logic [2:0] delay;
    logic       in_range;

    assign tile  = ingress_data[32*k + EV_TILE_LSB +: 2];
    assign delay = ingress_data[32*k + EV_DELAY_LSB +: 3];

    // Indexes past the lane depth exist only below four lanes
    if (NEURON_LIMIT < TILE_NEURONS) begin : gen_limit
      assign in_range = ingress_data[32*k + EV_NEURON_LSB +: 10] < 10'(NEURON_LIMIT);
    end else begin : gen_all
      assign in_range = 1'b1;
    end

    assign legal[k] = delay != 3'd0 && in_range;

    for (genvar t = 0; t < TILES; t++) begin : gen_tile
      assign tile_mask[t][k] = legal[k] && tile == 2'(t);
    end
  end

  // Rank of each event among those of its tile in the same half beat,
  // held in as many bits as the slot needs, and the count of each half
  for (genvar t = 0; t < TILES; t++) begin : gen_rank
    assign in_mask[t] = tile_mask[t] & ingress_keep;

    for (genvar h = 0; h < 2; h++) begin : gen_half
      always_comb begin
        in_count[t][h] = '0;
        for (int i = 0; i < 4; i++) begin
          in_count[t][h] = in_count[t][h] + 3'(in_mask[t][4*h+i]);
        end
      end

      assign in_rank_q[t][4*h] = 2'd0;

      for (genvar k = 1; k < 4; k++) begin : gen_slot
        localparam int BITS = $clog2(k + 1);

        logic [BITS-1:0] rank;
        logic [BITS-1:0] rank_q;

        always_comb begin
          rank = '0;
          for (int i = 0; i < k; i++) begin
            rank = rank + BITS'(in_mask[t][4*h+i]);
          end
        end

        always_ff @(posedge clk) begin
          rank_q <= rank;
        end

        assign in_rank_q[t][4*h+k] = 2'(rank_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      in_data_q[k] <= ingress_data[32*k +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      in_mask_q  <= '0;
      in_count_q <= '0;
      in_drop_q  <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        in_mask_q[t]  <= accept ? in_mask[t] : 8'd0;
        in_count_q[t] <= accept ? in_count[t] : '0;
      end
      in_drop_q <= accept ? (~legal & ingress_keep) : 8'd0;
    end
  end

  // ===============================================================
  // Slot of the current step and its marker
  // ===============================================================

  logic [2:0] slot_q;
  logic       mark_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      slot_q <= '0;
      mark_q <= 1'b0;
    end else begin
      mark_q <= step_advance;
      if (step_advance) begin
        slot_q <= slot_q + 3'd1;
      end else if (step_write) begin
        slot_q <= step_write_slot;
      end
    end
  end

  // ===============================================================
  // Stamp
  // ===============================================================

  logic [7:0][29:0] stamped;

  for (genvar k = 0; k < 8; k++) begin : gen_stamp
    logic [29:0] word;

    assign word       = in_data_q[k];
    assign stamped[k] = {word[EV_TILE_LSB-1:EV_RECEPTOR_BIT],
                         slot_q + word[EV_DELAY_LSB +: 3],
                         word[EV_WEIGHT_LSB +: WEIGHT_BITS]};
  end

  // ===============================================================
  // Drop count
  // ===============================================================

  logic [3:0]  drop_count;
  logic [3:0]  drop_count_q;
  logic [32:0] drop_sum;
  logic [31:0] drops_q;

  always_comb begin
    drop_count = '0;
    for (int k = 0; k < 8; k++) begin
      drop_count = drop_count + 4'(in_drop_q[k]);
    end
  end

  assign drop_sum = {1'b0, drops_q} + 33'(drop_count_q);

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      drop_count_q <= '0;
      drops_q      <= '0;
    end else begin
      drop_count_q <= drop_count;
      if (drops_clear) begin
        drops_q <= 32'(drop_count_q);
      end else if (drops_write) begin
        drops_q <= drops_wdata;
      end else if (drop_sum[32]) begin
        drops_q <= '1;
      end else begin
        drops_q <= drop_sum[31:0];
      end
    end
  end

  assign drops = drops_q;

  // ===============================================================
  // Tile queues
  // ===============================================================

  logic [TILES-1:0] fits_idle;
  logic [TILES-1:0] fits_busy;

  for (genvar t = 0; t < TILES; t++) begin : gen_queue
    npe_tile_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n_q),
      .write_mask   (in_mask_q[t]),
      .write_rank   (in_rank_q[t]),
      .write_low    (in_count_q[t][0]),
      .write_high   (in_count_q[t][1]),
      .write_events (stamped),
      .write_mark   (mark_q),
      .fits_idle    (fits_idle[t]),
      .fits_busy    (fits_busy[t]),
      .beat_valid   (beat_valid[t]),
      .beat_keep    (beat_keep[t]),
      .beat_data    (beat_data[t]),
      .beat_mark    (beat_mark[t]),
      .beat_ready   (beat_ready[t])
    );
  end

  // ===============================================================
  // Ready
  // ===============================================================

  // A beat taken at the coming edge is not decoded yet, so it counts as
  // eight events for every tile on top of the beat in decode.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      ready_q <= 1'b0;
    end else if (accept) begin
      ready_q <= core_ready && (&fits_busy);
    end else begin
      ready_q <= core_ready && (&fits_idle);
    end
  end

endmodule
