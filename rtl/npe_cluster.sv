// ---------------------------------------------------------------
// npe_cluster.sv : cluster top with the spine and four tiles
// ---------------------------------------------------------------
module npe_cluster
  import npe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Router ingress
  input  logic         ingress_valid,
  input  logic [7:0]   ingress_keep,
  input  logic [255:0] ingress_data,
  output logic         ingress_ready,

  // Router egress
  output logic         egress_valid,
  output logic [1:0]   egress_keep,
  output logic [63:0]  egress_data,
  input  logic         egress_ready,

  // Step barrier
  input  logic         step_req,
  output logic         step_ack,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Scan
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // ===============================================================
  // Resets and synchronizers
  // ===============================================================

  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_clk_n;
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic core_ready;
  logic core_ready_sync;

  npe_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  npe_sync u_prst_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_rst_n)
  );

  npe_sync u_prst_clk_sync (
    .clk (clk),
    .d   (presetn),
    .q   (apb_rst_clk_n)
  );

  npe_sync u_req_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  npe_sync u_ack_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  npe_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // ===============================================================
  // APB slave on pclk
  // ===============================================================

  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] response_rdata;
  logic        response_error;

  npe_apb_slave u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_ready     (core_ready_sync),
    .acknowledge    (acknowledge_sync),
    .request        (request),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // Ready only in an access phase. presetn resets the master at once and the slave through u_prst_sync,
  // so a ready up to the third pclk edge after presetn falls may meet a master that has left the bus.
  assert property (@(posedge pclk) disable iff (apb_rst_n !== 1'b1)
    apb_pready |-> (apb_psel && apb_penable) || !presetn || !$past(presetn) || !$past(presetn, 2))
    else $error("apb_pready outside an access phase");

  // ===============================================================
  // Core registers
  // ===============================================================

  logic                   armed;
  logic                   busy;
  logic [15:0]            step;
  logic [31:0]            drops;
  logic                   run;
  logic [3:0]             cluster_id;
  logic                   step_write;
  logic [15:0]            step_wdata;
  logic                   drops_write;
  logic [31:0]            drops_wdata;
  logic                   drops_clear;
  logic                   cfg_hold;
  logic                   cfg_outstanding;
  logic [TILES-1:0]       cfg_req_valid;
  logic                   cfg_req_write;
  logic [15:0]            cfg_req_addr;
  logic [31:0]            cfg_req_wdata;
  logic [3:0]             cfg_req_tag;
  logic [TILES-1:0]       cfg_rsp_valid;
  logic [TILES-1:0][31:0] cfg_rsp_rdata;
  logic [TILES-1:0]       cfg_rsp_error;
  logic [TILES-1:0][3:0]  cfg_rsp_tag;

  npe_core_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .apb_rst_n       (apb_rst_clk_n),
    .request         (request_sync),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .core_ready      (core_ready),
    .armed           (armed),
    .busy            (busy),
    .step_ack        (step_ack),
    .step            (step),
    .drops           (drops),
    .run             (run),
    .cluster_id      (cluster_id),
    .step_write      (step_write),
    .step_wdata      (step_wdata),
    .drops_write     (drops_write),
    .drops_wdata     (drops_wdata),
    .drops_clear     (drops_clear),
    .cfg_hold        (cfg_hold),
    .cfg_outstanding (cfg_outstanding),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_write   (cfg_req_write),
    .cfg_req_addr    (cfg_req_addr),
    .cfg_req_wdata   (cfg_req_wdata),
    .cfg_req_tag     (cfg_req_tag),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_rdata   (cfg_rsp_rdata),
    .cfg_rsp_error   (cfg_rsp_error),
    .cfg_rsp_tag     (cfg_rsp_tag)
  );

  // ===============================================================
  // Step barrier
  // ===============================================================

  logic [TILES-1:0] step_ready;
  logic [TILES-1:0] step_done;
  logic             egress_empty;
  logic             step_advance;
  logic             step_start;

  npe_barrier u_barrier (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .step_req        (step_req),
    .step_ack        (step_ack),
    .run             (run),
    .step_write      (step_write),
    .step_wdata      (step_wdata),
    .step            (step),
    .armed           (armed),
    .busy            (busy),
    .core_ready      (core_ready),
    .tile_ready      (step_ready),
    .tile_done       (step_done),
    .cfg_outstanding (cfg_outstanding),
    .cfg_hold        (cfg_hold),
    .egress_empty    (egress_empty),
    .step_advance    (step_advance),
    .step_start      (step_start)
  );

  // ===============================================================
  // Ingress
  // ===============================================================

  logic [TILES-1:0]            beat_valid;
  logic [TILES-1:0][3:0]       beat_keep;
  logic [TILES-1:0][3:0][29:0] beat_data;
  logic [TILES-1:0]            beat_mark;
  logic [TILES-1:0]            beat_ready;

  npe_ingress u_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .core_ready      (core_ready),
    .ingress_valid   (ingress_valid),
    .ingress_keep    (ingress_keep),
    .ingress_data    (ingress_data),
    .ingress_ready   (ingress_ready),
    .step_advance    (step_advance),
    .step_write      (step_write),
    .step_write_slot (step_wdata[2:0]),
    .drops_write     (drops_write),
    .drops_wdata     (drops_wdata),
    .drops_clear     (drops_clear),
    .drops           (drops),
    .beat_valid      (beat_valid),
    .beat_keep       (beat_keep),
    .beat_data       (beat_data),
    .beat_mark       (beat_mark),
    .beat_ready      (beat_ready)
  );

  // ===============================================================
  // Egress
  // ===============================================================

  logic [TILES-1:0]      spike_valid;
  logic [TILES-1:0][9:0] spike_neuron;
  logic [TILES-1:0]      spike_ready;

  npe_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .spike_valid  (spike_valid),
    .spike_neuron (spike_neuron),
    .spike_ready  (spike_ready),
    .step         (step),
    .cluster_id   (cluster_id),
    .egress_valid (egress_valid),
    .egress_keep  (egress_keep),
    .egress_data  (egress_data),
    .egress_ready (egress_ready),
    .empty        (egress_empty)
  );

  // ===============================================================
  // Tile ports
  // ===============================================================

  logic [TILES-1:0]        tile_rst_n;
  logic [TILES-1:0]        tile_event_valid;
  logic [TILES-1:0][3:0]   tile_event_keep;
  logic [TILES-1:0][127:0] tile_event_data;
  logic [TILES-1:0]        tile_event_mark;
  logic [TILES-1:0]        tile_event_ready;
  logic [TILES-1:0]        tile_spike_valid;
  logic [TILES-1:0][9:0]   tile_spike_neuron;
  logic [TILES-1:0]        tile_spike_ready;
  logic [TILES-1:0]        tile_cfg_req_valid;
  logic [TILES-1:0]        tile_cfg_req_write;
  logic [TILES-1:0][15:0]  tile_cfg_req_addr;
  logic [TILES-1:0][31:0]  tile_cfg_req_wdata;
  logic [TILES-1:0][3:0]   tile_cfg_req_tag;
  logic [TILES-1:0]        tile_cfg_rsp_valid;
  logic [TILES-1:0][31:0]  tile_cfg_rsp_rdata;
  logic [TILES-1:0]        tile_cfg_rsp_error;
  logic [TILES-1:0][3:0]   tile_cfg_rsp_tag;
  logic [TILES-1:0]        tile_step_start;
  logic [TILES-1:0][2:0]   tile_step_slot;
  logic [TILES-1:0]        tile_step_ready;
  logic [TILES-1:0]        tile_step_done;

  // ===============================================================
  // Stations
  // ===============================================================

  npe_station #(
    .TILE (2'd0)
  ) u_station_sw (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_rst_n         (tile_rst_n[0]),
    .beat_valid         (beat_valid[0]),
    .beat_keep          (beat_keep[0]),
    .beat_data          (beat_data[0]),
    .beat_mark          (beat_mark[0]),
    .beat_ready         (beat_ready[0]),
    .tile_event_valid   (tile_event_valid[0]),
    .tile_event_keep    (tile_event_keep[0]),
    .tile_event_data    (tile_event_data[0]),
    .tile_event_mark    (tile_event_mark[0]),
    .tile_event_ready   (tile_event_ready[0]),
    .tile_spike_valid   (tile_spike_valid[0]),
    .tile_spike_neuron  (tile_spike_neuron[0]),
    .tile_spike_ready   (tile_spike_ready[0]),
    .spike_ready        (spike_ready[0]),
    .spike_valid        (spike_valid[0]),
    .spike_neuron       (spike_neuron[0]),
    .cfg_req_valid      (cfg_req_valid[0]),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_req_tag        (cfg_req_tag),
    .tile_cfg_req_valid (tile_cfg_req_valid[0]),
    .tile_cfg_req_write (tile_cfg_req_write[0]),
    .tile_cfg_req_addr  (tile_cfg_req_addr[0]),
    .tile_cfg_req_wdata (tile_cfg_req_wdata[0]),
    .tile_cfg_req_tag   (tile_cfg_req_tag[0]),
    .tile_cfg_rsp_valid (tile_cfg_rsp_valid[0]),
    .tile_cfg_rsp_rdata (tile_cfg_rsp_rdata[0]),
    .tile_cfg_rsp_error (tile_cfg_rsp_error[0]),
    .tile_cfg_rsp_tag   (tile_cfg_rsp_tag[0]),
    .cfg_rsp_valid      (cfg_rsp_valid[0]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[0]),
    .cfg_rsp_error      (cfg_rsp_error[0]),
    .cfg_rsp_tag        (cfg_rsp_tag[0]),
    .step_start         (step_start),
    .step_slot          (step[2:0]),
    .tile_step_start    (tile_step_start[0]),
    .tile_step_slot     (tile_step_slot[0]),
    .tile_step_ready    (tile_step_ready[0]),
    .tile_step_done     (tile_step_done[0]),
    .step_ready         (step_ready[0]),
    .step_done          (step_done[0])
  );

  npe_station #(
    .TILE (2'd1)
  ) u_station_se (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_rst_n         (tile_rst_n[1]),
    .beat_valid         (beat_valid[1]),
    .beat_keep          (beat_keep[1]),
    .beat_data          (beat_data[1]),
    .beat_mark          (beat_mark[1]),
    .beat_ready         (beat_ready[1]),
    .tile_event_valid   (tile_event_valid[1]),
    .tile_event_keep    (tile_event_keep[1]),
    .tile_event_data    (tile_event_data[1]),
    .tile_event_mark    (tile_event_mark[1]),
    .tile_event_ready   (tile_event_ready[1]),
    .tile_spike_valid   (tile_spike_valid[1]),
    .tile_spike_neuron  (tile_spike_neuron[1]),
    .tile_spike_ready   (tile_spike_ready[1]),
    .spike_ready        (spike_ready[1]),
    .spike_valid        (spike_valid[1]),
    .spike_neuron       (spike_neuron[1]),
    .cfg_req_valid      (cfg_req_valid[1]),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_req_tag        (cfg_req_tag),
    .tile_cfg_req_valid (tile_cfg_req_valid[1]),
    .tile_cfg_req_write (tile_cfg_req_write[1]),
    .tile_cfg_req_addr  (tile_cfg_req_addr[1]),
    .tile_cfg_req_wdata (tile_cfg_req_wdata[1]),
    .tile_cfg_req_tag   (tile_cfg_req_tag[1]),
    .tile_cfg_rsp_valid (tile_cfg_rsp_valid[1]),
    .tile_cfg_rsp_rdata (tile_cfg_rsp_rdata[1]),
    .tile_cfg_rsp_error (tile_cfg_rsp_error[1]),
    .tile_cfg_rsp_tag   (tile_cfg_rsp_tag[1]),
    .cfg_rsp_valid      (cfg_rsp_valid[1]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[1]),
    .cfg_rsp_error      (cfg_rsp_error[1]),
    .cfg_rsp_tag        (cfg_rsp_tag[1]),
    .step_start         (step_start),
    .step_slot          (step[2:0]),
    .tile_step_start    (tile_step_start[1]),
    .tile_step_slot     (tile_step_slot[1]),
    .tile_step_ready    (tile_step_ready[1]),
    .tile_step_done     (tile_step_done[1]),
    .step_ready         (step_ready[1]),
    .step_done          (step_done[1])
  );

  npe_station #(
    .TILE (2'd2)
  ) u_station_nw (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_rst_n         (tile_rst_n[2]),
    .beat_valid         (beat_valid[2]),
    .beat_keep          (beat_keep[2]),
    .beat_data          (beat_data[2]),
    .beat_mark          (beat_mark[2]),
    .beat_ready         (beat_ready[2]),
    .tile_event_valid   (tile_event_valid[2]),
    .tile_event_keep    (tile_event_keep[2]),
    .tile_event_data    (tile_event_data[2]),
    .tile_event_mark    (tile_event_mark[2]),
    .tile_event_ready   (tile_event_ready[2]),
    .tile_spike_valid   (tile_spike_valid[2]),
    .tile_spike_neuron  (tile_spike_neuron[2]),
    .tile_spike_ready   (tile_spike_ready[2]),
    .spike_ready        (spike_ready[2]),
    .spike_valid        (spike_valid[2]),
    .spike_neuron       (spike_neuron[2]),
    .cfg_req_valid      (cfg_req_valid[2]),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_req_tag        (cfg_req_tag),
    .tile_cfg_req_valid (tile_cfg_req_valid[2]),
    .tile_cfg_req_write (tile_cfg_req_write[2]),
    .tile_cfg_req_addr  (tile_cfg_req_addr[2]),
    .tile_cfg_req_wdata (tile_cfg_req_wdata[2]),
    .tile_cfg_req_tag   (tile_cfg_req_tag[2]),
    .tile_cfg_rsp_valid (tile_cfg_rsp_valid[2]),
    .tile_cfg_rsp_rdata (tile_cfg_rsp_rdata[2]),
    .tile_cfg_rsp_error (tile_cfg_rsp_error[2]),
    .tile_cfg_rsp_tag   (tile_cfg_rsp_tag[2]),
    .cfg_rsp_valid      (cfg_rsp_valid[2]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[2]),
    .cfg_rsp_error      (cfg_rsp_error[2]),
    .cfg_rsp_tag        (cfg_rsp_tag[2]),
    .step_start         (step_start),
    .step_slot          (step[2:0]),
    .tile_step_start    (tile_step_start[2]),
    .tile_step_slot     (tile_step_slot[2]),
    .tile_step_ready    (tile_step_ready[2]),
    .tile_step_done     (tile_step_done[2]),
    .step_ready         (step_ready[2]),
    .step_done          (step_done[2])
  );

  npe_station #(
    .TILE (2'd3)
  ) u_station_ne (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_rst_n         (tile_rst_n[3]),
    .beat_valid         (beat_valid[3]),
    .beat_keep          (beat_keep[3]),
    .beat_data          (beat_data[3]),
    .beat_mark          (beat_mark[3]),
    .beat_ready         (beat_ready[3]),
    .tile_event_valid   (tile_event_valid[3]),
    .tile_event_keep    (tile_event_keep[3]),
    .tile_event_data    (tile_event_data[3]),
    .tile_event_mark    (tile_event_mark[3]),
    .tile_event_ready   (tile_event_ready[3]),
    .tile_spike_valid   (tile_spike_valid[3]),
    .tile_spike_neuron  (tile_spike_neuron[3]),
    .tile_spike_ready   (tile_spike_ready[3]),
    .spike_ready        (spike_ready[3]),
    .spike_valid        (spike_valid[3]),
    .spike_neuron       (spike_neuron[3]),
    .cfg_req_valid      (cfg_req_valid[3]),
    .cfg_req_write      (cfg_req_write),
    .cfg_req_addr       (cfg_req_addr),
    .cfg_req_wdata      (cfg_req_wdata),
    .cfg_req_tag        (cfg_req_tag),
    .tile_cfg_req_valid (tile_cfg_req_valid[3]),
    .tile_cfg_req_write (tile_cfg_req_write[3]),
    .tile_cfg_req_addr  (tile_cfg_req_addr[3]),
    .tile_cfg_req_wdata (tile_cfg_req_wdata[3]),
    .tile_cfg_req_tag   (tile_cfg_req_tag[3]),
    .tile_cfg_rsp_valid (tile_cfg_rsp_valid[3]),
    .tile_cfg_rsp_rdata (tile_cfg_rsp_rdata[3]),
    .tile_cfg_rsp_error (tile_cfg_rsp_error[3]),
    .tile_cfg_rsp_tag   (tile_cfg_rsp_tag[3]),
    .cfg_rsp_valid      (cfg_rsp_valid[3]),
    .cfg_rsp_rdata      (cfg_rsp_rdata[3]),
    .cfg_rsp_error      (cfg_rsp_error[3]),
    .cfg_rsp_tag        (cfg_rsp_tag[3]),
    .step_start         (step_start),
    .step_slot          (step[2:0]),
    .tile_step_start    (tile_step_start[3]),
    .tile_step_slot     (tile_step_slot[3]),
    .tile_step_ready    (tile_step_ready[3]),
    .tile_step_done     (tile_step_done[3]),
    .step_ready         (step_ready[3]),
    .step_done          (step_done[3])
  );

  // ===============================================================
  // Tiles
  // ===============================================================

  npe_tile u_tile_sw (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .event_valid   (tile_event_valid[0]),
    .event_keep    (tile_event_keep[0]),
    .event_data    (tile_event_data[0]),
    .event_mark    (tile_event_mark[0]),
    .event_ready   (tile_event_ready[0]),
    .spike_valid   (tile_spike_valid[0]),
    .spike_neuron  (tile_spike_neuron[0]),
    .spike_ready   (tile_spike_ready[0]),
    .cfg_req_valid (tile_cfg_req_valid[0]),
    .cfg_req_write (tile_cfg_req_write[0]),
    .cfg_req_addr  (tile_cfg_req_addr[0]),
    .cfg_req_wdata (tile_cfg_req_wdata[0]),
    .cfg_req_tag   (tile_cfg_req_tag[0]),
    .cfg_rsp_valid (tile_cfg_rsp_valid[0]),
    .cfg_rsp_rdata (tile_cfg_rsp_rdata[0]),
    .cfg_rsp_error (tile_cfg_rsp_error[0]),
    .cfg_rsp_tag   (tile_cfg_rsp_tag[0]),
    .step_start    (tile_step_start[0]),
    .step_slot     (tile_step_slot[0]),
    .step_ready    (tile_step_ready[0]),
    .step_done     (tile_step_done[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0+:4]),
    .scan_out      (scan_out[0+:4])
  );

  npe_tile u_tile_se (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .event_valid   (tile_event_valid[1]),
    .event_keep    (tile_event_keep[1]),
    .event_data    (tile_event_data[1]),
    .event_mark    (tile_event_mark[1]),
    .event_ready   (tile_event_ready[1]),
    .spike_valid   (tile_spike_valid[1]),
    .spike_neuron  (tile_spike_neuron[1]),
    .spike_ready   (tile_spike_ready[1]),
    .cfg_req_valid (tile_cfg_req_valid[1]),
    .cfg_req_write (tile_cfg_req_write[1]),
    .cfg_req_addr  (tile_cfg_req_addr[1]),
    .cfg_req_wdata (tile_cfg_req_wdata[1]),
    .cfg_req_tag   (tile_cfg_req_tag[1]),
    .cfg_rsp_valid (tile_cfg_rsp_valid[1]),
    .cfg_rsp_rdata (tile_cfg_rsp_rdata[1]),
    .cfg_rsp_error (tile_cfg_rsp_error[1]),
    .cfg_rsp_tag   (tile_cfg_rsp_tag[1]),
    .step_start    (tile_step_start[1]),
    .step_slot     (tile_step_slot[1]),
    .step_ready    (tile_step_ready[1]),
    .step_done     (tile_step_done[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4+:4]),
    .scan_out      (scan_out[4+:4])
  );

  npe_tile u_tile_nw (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .event_valid   (tile_event_valid[2]),
    .event_keep    (tile_event_keep[2]),
    .event_data    (tile_event_data[2]),
    .event_mark    (tile_event_mark[2]),
    .event_ready   (tile_event_ready[2]),
    .spike_valid   (tile_spike_valid[2]),
    .spike_neuron  (tile_spike_neuron[2]),
    .spike_ready   (tile_spike_ready[2]),
    .cfg_req_valid (tile_cfg_req_valid[2]),
    .cfg_req_write (tile_cfg_req_write[2]),
    .cfg_req_addr  (tile_cfg_req_addr[2]),
    .cfg_req_wdata (tile_cfg_req_wdata[2]),
    .cfg_req_tag   (tile_cfg_req_tag[2]),
    .cfg_rsp_valid (tile_cfg_rsp_valid[2]),
    .cfg_rsp_rdata (tile_cfg_rsp_rdata[2]),
    .cfg_rsp_error (tile_cfg_rsp_error[2]),
    .cfg_rsp_tag   (tile_cfg_rsp_tag[2]),
    .step_start    (tile_step_start[2]),
    .step_slot     (tile_step_slot[2]),
    .step_ready    (tile_step_ready[2]),
    .step_done     (tile_step_done[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8+:4]),
    .scan_out      (scan_out[8+:4])
  );

  npe_tile u_tile_ne (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .event_valid   (tile_event_valid[3]),
    .event_keep    (tile_event_keep[3]),
    .event_data    (tile_event_data[3]),
    .event_mark    (tile_event_mark[3]),
    .event_ready   (tile_event_ready[3]),
    .spike_valid   (tile_spike_valid[3]),
    .spike_neuron  (tile_spike_neuron[3]),
    .spike_ready   (tile_spike_ready[3]),
    .cfg_req_valid (tile_cfg_req_valid[3]),
    .cfg_req_write (tile_cfg_req_write[3]),
    .cfg_req_addr  (tile_cfg_req_addr[3]),
    .cfg_req_wdata (tile_cfg_req_wdata[3]),
    .cfg_req_tag   (tile_cfg_req_tag[3]),
    .cfg_rsp_valid (tile_cfg_rsp_valid[3]),
    .cfg_rsp_rdata (tile_cfg_rsp_rdata[3]),
    .cfg_rsp_error (tile_cfg_rsp_error[3]),
    .cfg_rsp_tag   (tile_cfg_rsp_tag[3]),
    .step_start    (tile_step_start[3]),
    .step_slot     (tile_step_slot[3]),
    .step_ready    (tile_step_ready[3]),
    .step_done     (tile_step_done[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12+:4]),
    .scan_out      (scan_out[12+:4])
  );

  // The spine's own chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

endmodule
