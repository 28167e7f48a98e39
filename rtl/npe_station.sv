// ---------------------------------------------------------------
// npe_station.sv : spine registers at the pins of one tile
// ---------------------------------------------------------------
module npe_station #(
  parameter logic [1:0] TILE = 2'd0
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic             tile_rst_n,

  // Events from the tile queue
  input  logic             beat_valid,
  input  logic [3:0]       beat_keep,
  input  logic [3:0][29:0] beat_data,
  input  logic             beat_mark,
  output logic             beat_ready,

  // Event port of the tile
  output logic             tile_event_valid,
  output logic [3:0]       tile_event_keep,
  output logic [127:0]     tile_event_data,
  output logic             tile_event_mark,
  input  logic             tile_event_ready,

  // Spikes
  input  logic             tile_spike_valid,
  input  logic [9:0]       tile_spike_neuron,
  output logic             tile_spike_ready,
  input  logic             spike_ready,
  output logic             spike_valid,
  output logic [9:0]       spike_neuron,

  // Configuration requests
  input  logic             cfg_req_valid,
  input  logic             cfg_req_write,
  input  logic [15:0]      cfg_req_addr,
  input  logic [31:0]      cfg_req_wdata,
  input  logic [3:0]       cfg_req_tag,
  output logic             tile_cfg_req_valid,
  output logic             tile_cfg_req_write,
  output logic [15:0]      tile_cfg_req_addr,
  output logic [31:0]      tile_cfg_req_wdata,
  output logic [3:0]       tile_cfg_req_tag,

  // Configuration responses
  input  logic             tile_cfg_rsp_valid,
  input  logic [31:0]      tile_cfg_rsp_rdata,
  input  logic             tile_cfg_rsp_error,
  input  logic [3:0]       tile_cfg_rsp_tag,
  output logic             cfg_rsp_valid,
  output logic [31:0]      cfg_rsp_rdata,
  output logic             cfg_rsp_error,
  output logic [3:0]       cfg_rsp_tag,

  // Step control
  input  logic             step_start,
  input  logic [2:0]       step_slot,
  output logic             tile_step_start,
  output logic [2:0]       tile_step_slot,
  input  logic             tile_step_ready,
  input  logic             tile_step_done,
  output logic             step_ready,
  output logic             step_done
);

  // ===============================================================
  // Reset of the station and the tile
  // ===============================================================

  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign tile_rst_n = rst_n_q;

  // ===============================================================
  // Event beats in the output register and skid buffer
  // ===============================================================

  // The tile's ready arrives late in the cycle, so the queue is paced by
  // the registered state of the skid buffer instead.
  logic             out_valid_q;
  logic [3:0]       out_keep_q;
  logic [3:0][29:0] out_data_q;
  logic             out_mark_q;
  logic             skid_valid_q;
  logic [3:0]       skid_keep_q;
  logic [3:0][29:0] skid_data_q;
  logic             skid_mark_q;
  logic             beat_ready_q;
  logic             take;
  logic             out_free;

  assign take     = beat_valid && !skid_valid_q;
  assign out_free = !out_valid_q || tile_event_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q || take;
      skid_valid_q <= 1'b0;
    end else if (take) begin
      skid_valid_q <= 1'b1;
    end
  end

  // A copy of the skid state drives the queue across the spine, so that
  // the wide skid load enable here does not load that path.
  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      beat_ready_q <= 1'b1;
    end else if (out_free) begin
      beat_ready_q <= 1'b1;
    end else if (take) begin
      beat_ready_q <= 1'b0;
    end
  end

  assign beat_ready = beat_ready_q;

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_keep_q <= skid_keep_q;
        out_data_q <= skid_data_q;
        out_mark_q <= skid_mark_q;
      end else begin
        out_keep_q <= beat_keep;
        out_data_q <= beat_data;
        out_mark_q <= beat_mark;
      end
    end
    if (!skid_valid_q) begin
      skid_keep_q <= beat_keep;
      skid_data_q <= beat_data;
      skid_mark_q <= beat_mark;
    end
  end

  assign tile_event_valid = out_valid_q;
  assign tile_event_keep  = out_keep_q;
  assign tile_event_mark  = out_mark_q;

  // The tile field of each event is the tile's own index
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tile_event_data[32*j +: 32] = {TILE, out_data_q[j]};
    end
  end

  // ===============================================================
  // Spikes
  // ===============================================================

  logic       spike_valid_q;
  logic [9:0] spike_neuron_q;

  assign tile_spike_ready = spike_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      spike_valid_q <= 1'b0;
    end else begin
      spike_valid_q <= tile_spike_valid && spike_ready;
    end
  end

  always_ff @(posedge clk) begin
    spike_neuron_q <= tile_spike_neuron;
  end

  assign spike_valid  = spike_valid_q;
  assign spike_neuron = spike_neuron_q;

  // ===============================================================
  // Configuration bus
  // ===============================================================

  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic [3:0]  req_tag_q;
  logic        rsp_valid_q;
  logic [31:0] rsp_rdata_q;
  logic        rsp_error_q;
  logic [3:0]  rsp_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      req_valid_q <= 1'b0;
      rsp_valid_q <= 1'b0;
    end else begin
      req_valid_q <= cfg_req_valid;
      rsp_valid_q <= tile_cfg_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_write_q <= cfg_req_write;
    req_addr_q  <= cfg_req_addr;
    req_wdata_q <= cfg_req_wdata;
    req_tag_q   <= cfg_req_tag;
    rsp_rdata_q <= tile_cfg_rsp_rdata;
    rsp_error_q <= tile_cfg_rsp_error;
    rsp_tag_q   <= tile_cfg_rsp_tag;
  end

  assign tile_cfg_req_valid = req_valid_q;
  assign tile_cfg_req_write = req_write_q;
  assign tile_cfg_req_addr  = req_addr_q;
  assign tile_cfg_req_wdata = req_wdata_q;
  assign tile_cfg_req_tag   = req_tag_q;
  assign cfg_rsp_valid      = rsp_valid_q;
  assign cfg_rsp_rdata      = rsp_rdata_q;
  assign cfg_rsp_error      = rsp_error_q;
  assign cfg_rsp_tag        = rsp_tag_q;

  // ===============================================================
  // Step control
  // ===============================================================

  logic       start_q;
  logic [2:0] slot_q;
  logic       ready_q;
  logic       done_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      start_q <= 1'b0;
      ready_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      start_q <= step_start;
      ready_q <= tile_step_ready;
      done_q  <= tile_step_done;
    end
  end

  always_ff @(posedge clk) begin
    slot_q <= step_slot;
  end

  assign tile_step_start = start_q;
  assign tile_step_slot  = slot_q;
  assign step_ready      = ready_q;
  assign step_done       = done_q;

  // ===============================================================
  // Assertions
  // ===============================================================

  // A beat taken into a free station reaches the tile port at the next edge
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    (take && out_free) |=> (tile_event_valid && out_data_q == $past(beat_data)));

  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    beat_ready_q == !skid_valid_q);

  // A held beat stays on the port until the tile takes it
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    (tile_event_valid && !tile_event_ready) |=> (tile_event_valid && $stable(tile_event_data)
                                                 && $stable(tile_event_keep) && $stable(tile_event_mark)));

endmodule
