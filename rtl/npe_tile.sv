// ---------------------------------------------------------------
// npe_tile.sv : hardened tile of LANES neuron lanes
// ---------------------------------------------------------------
module npe_tile (
  input  logic         clk,
  input  logic         rst_n,

  // Events
  input  logic         event_valid,
  input  logic [3:0]   event_keep,
  input  logic [127:0] event_data,
  input  logic         event_mark,
  output logic         event_ready,

  // Spikes
  output logic         spike_valid,
  output logic [9:0]   spike_neuron,
  input  logic         spike_ready,

  // Configuration
  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [15:0]  cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  input  logic [3:0]   cfg_req_tag,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_rdata,
  output logic         cfg_rsp_error,
  output logic [3:0]   cfg_rsp_tag,

  // Step control
  input  logic         step_start,
  input  logic [2:0]   step_slot,
  output logic         step_done,
  output logic         step_ready,

  // Scan
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import npe_pkg::*;

  // ===============================================================
  // Port registers
  // ===============================================================

  logic         rst_q;
  logic         beat_valid_q;
  logic [3:0]   beat_keep_q;
  logic [127:0] beat_data_q;
  logic         beat_mark_q;
  logic         event_ready_q;
  logic         step_start_q;
  logic [2:0]   step_slot_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      beat_valid_q <= 1'b0;
      step_start_q <= 1'b0;
    end else begin
      beat_valid_q <= event_valid && event_ready_q;
      step_start_q <= step_start;
    end
  end

  always_ff @(posedge clk) begin
    beat_keep_q <= event_keep;
    beat_data_q <= event_data;
    beat_mark_q <= event_mark;
    step_slot_q <= step_slot;
  end

  // ===============================================================
  // Lanes
  // ===============================================================

  logic [LANES-1:0]       room_one;
  logic [LANES-1:0]       room_two;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_updating;
  logic [LANES-1:0]       lane_filling;
  logic [LANES-1:0]       lane_clearing;
  logic [LANES-1:0]       lane_issue;
  logic [LANES-1:0]       lane_index_cycle;
  logic [LANES-1:0]       lane_result;
  logic [LANES-1:0]       lane_spike;
  logic [LANES-1:0][7:0]  lane_spike_index;
  logic [LANES-1:0]       lane_ring_saturated;
  logic [LANES-1:0][1:0]  lane_cond_saturated;
  logic [LANES-1:0]       access_start;
  logic [LANES-1:0]       access_done;
  logic [LANES-1:0][31:0] access_rdata;
  logic [1:0]             access_target;
  logic                   access_write;
  logic [8:0]             access_address;
  logic [1:0]             access_part;
  logic [63:0]            access_wdata;
  logic                   fill_start;
  logic [63:0]            fill_word;
  logic                   spike_go;
  pop_params_t            params [4];

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    npe_lane #(
      .LANE (l)
    ) u_lane (
      .clk            (clk),
      .rst_n          (rst_q),
      .scan_en        (scan_en),
      .beat_valid     (beat_valid_q),
      .beat_mark      (beat_mark_q),
      .beat_keep      (beat_keep_q),
      .beat_data      (beat_data_q),
      .room_one       (room_one[l]),
      .room_two       (room_two[l]),
      .step_start     (step_start_q),
      .step_slot      (step_slot_q),
      .spike_go       (spike_go),
      .params         (params),
      .ready          (lane_ready[l]),
      .updating       (lane_updating[l]),
      .filling        (lane_filling[l]),
      .clearing       (lane_clearing[l]),
      .issue          (lane_issue[l]),
      .index_cycle    (lane_index_cycle[l]),
      .result         (lane_result[l]),
      .spike          (lane_spike[l]),
      .spike_index    (lane_spike_index[l]),
      .ring_saturated (lane_ring_saturated[l]),
      .cond_saturated (lane_cond_saturated[l]),
      .fill_start     (fill_start),
      .fill_word      (fill_word),
      .access_start   (access_start[l]),
      .access_target  (access_target),
      .access_write   (access_write),
      .access_address (access_address),
      .access_part    (access_part),
      .access_wdata   (access_wdata),
      .access_done    (access_done[l]),
      .access_rdata   (access_rdata[l])
    );
  end

  // ===============================================================
  // Spike merge
  // ===============================================================

  logic spikes_empty;

  npe_tile_spikes u_spikes (
    .clk          (clk),
    .rst_n        (rst_q),
    .lane_spike   (lane_spike),
    .lane_index   (lane_spike_index),
    .lane_issue   (lane_issue),
    .lane_result  (lane_result),
    .go           (spike_go),
    .empty        (spikes_empty),
    .spike_valid  (spike_valid),
    .spike_neuron (spike_neuron),
    .spike_ready  (spike_ready)
  );

  // ===============================================================
  // Configuration
  // ===============================================================

  logic cfg_active;
  logic step_ready_q;
  logic step_done_q;

  npe_tile_cfg u_cfg (
    .clk            (clk),
    .rst_n          (rst_q),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_req_tag    (cfg_req_tag),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_rdata  (cfg_rsp_rdata),
    .cfg_rsp_error  (cfg_rsp_error),
    .cfg_rsp_tag    (cfg_rsp_tag),
    .clearing       (|lane_clearing),
    .updating       (|lane_updating),
    .filling        (|lane_filling),
    .step_ready     (step_ready_q),
    .step_done      (step_done_q),
    .active         (cfg_active),
    .ring_saturated (lane_ring_saturated),
    .cond_saturated (lane_cond_saturated),
    .update_cycle   (|lane_index_cycle),
    .params         (params),
    .fill_start     (fill_start),
    .fill_word      (fill_word),
    .access_start   (access_start),
    .access_target  (access_target),
    .access_write   (access_write),
    .access_address (access_address),
    .access_part    (access_part),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata)
  );

  // ===============================================================
  // Step control and event_ready
  // ===============================================================

  // step_start from the port clears both flags at once, before the lanes have seen it.
  logic running_q;
  logic idle;

  assign idle = (lane_updating == '0) && (lane_filling == '0) && (lane_clearing == '0);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      running_q <= 1'b0;
    end else if (step_start_q) begin
      running_q <= 1'b1;
    end else if ((lane_updating == '0) && spikes_empty) begin
      running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_ready_q  <= 1'b0;
      step_done_q   <= 1'b0;
      event_ready_q <= 1'b0;
    end else begin
      step_ready_q  <= (lane_ready == '1) && idle && !cfg_active && !step_start && !step_start_q && !running_q;
      step_done_q   <= (lane_clearing == '0) && !step_start && !step_start_q && !running_q;
      event_ready_q <= (lane_clearing == '0) && (event_ready_q ? (room_two == '1) : (room_one == '1));
    end
  end

  assign event_ready = event_ready_q;
  assign step_ready  = step_ready_q;
  assign step_done   = step_done_q;
  assign scan_out    = '0;

  // ===============================================================
  // Assertions
  // ===============================================================

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    step_start |-> step_ready_q)
    else $error("step_start while the tile is not ready");

endmodule
