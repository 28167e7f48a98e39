// ---------------------------------------------------------------
// npe_lane.sv : one neuron lane with its rings and state bank
// ---------------------------------------------------------------
module npe_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Event beat in the tile input register
  input  logic                 beat_valid,
  input  logic                 beat_mark,
  input  logic [3:0]           beat_keep,
  input  logic [127:0]         beat_data,
  output logic                 room_one,
  output logic                 room_two,

  // Step
  input  logic                 step_start,
  input  logic [2:0]           step_slot,
  input  logic                 spike_go,
  input  npe_pkg::pop_params_t params [4],
  output logic                 ready,
  output logic                 updating,
  output logic                 filling,
  output logic                 clearing,
  output logic                 issue,
  output logic                 index_cycle,
  output logic                 result,
  output logic                 spike,
  output logic [7:0]           spike_index,
  output logic                 ring_saturated,
  output logic [1:0]           cond_saturated,

  // Fill
  input  logic                 fill_start,
  input  logic [63:0]          fill_word,

  // Configuration access, held stable by the tile until done
  input  logic                 access_start,
  input  logic [1:0]           access_target,
  input  logic                 access_write,
  input  logic [8:0]           access_address,
  input  logic [1:0]           access_part,
  input  logic [63:0]          access_wdata,
  output logic                 access_done,
  output logic [31:0]          access_rdata
);

  import npe_pkg::*;

  // Indexes in use: every lane steps through the same indexes, and what an index past the
  // tile's neurons produces is dropped (at LANES = 5 the lanes hold 205 neurons).
  localparam int USED       = (TILE_NEURONS + LANES - 1) / LANES;
  localparam int LAST_INDEX = (USED > LANE_DEPTH) ? LANE_DEPTH - 1 : USED - 1;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_DRAIN,
    ACCESS_RUN,
    ACCESS_CAPTURE
  } access_phase_t;

  // Local reset copy
  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ===============================================================
  // Event queue and delivery
  // ===============================================================

  logic        head_valid;
  lane_entry_t head;
  logic        head_pop;
  logic        head_mark_pass;
  logic        queue_empty;
  logic        delivery_empty;
  logic        hold;

  logic [1:0]          lane_ce;
  logic [1:0]          lane_we;
  logic [7:0]          lane_addr;
  logic [1:0]          ring_ce;
  logic [1:0]          ring_we;
  logic [1:0][7:0]     ring_addr;
  logic [1:0][127:0]   ring_wdata;
  logic [1:0][127:0]   ring_rdata;

  npe_lane_queue #(
    .LANE (LANE)
  ) u_queue (
    .clk            (clk),
    .rst_n          (rst_q),
    .beat_valid     (beat_valid),
    .beat_mark      (beat_mark),
    .beat_keep      (beat_keep),
    .beat_data      (beat_data),
    .room_one       (room_one),
    .room_two       (room_two),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .head_mark_pass (head_mark_pass),
    .empty          (queue_empty)
  );

  npe_delivery u_delivery (
    .clk            (clk),
    .rst_n          (rst_q),
    .head_valid     (head_valid),
    .head           (head),
    .head_pop       (head_pop),
    .head_mark_pass (head_mark_pass),
    .hold           (hold),
    .lane_ce        (lane_ce),
    .lane_we        (lane_we),
    .lane_addr      (lane_addr),
    .ring_ce        (ring_ce),
    .ring_we        (ring_we),
    .ring_addr      (ring_addr),
    .ring_wdata     (ring_wdata),
    .ring_rdata     (ring_rdata),
    .empty          (delivery_empty),
    .saturated      (ring_saturated)
  );

  npe_sram_ring u_ring0 (
    .clk   (clk),
    .ce    (ring_ce[0]),
    .we    (ring_we[0]),
    .addr  (ring_addr[0]),
    .wdata (ring_wdata[0]),
    .rdata (ring_rdata[0])
  );

  npe_sram_ring u_ring1 (
    .clk   (clk),
    .ce    (ring_ce[1]),
    .we    (ring_we[1]),
    .addr  (ring_addr[1]),
    .wdata (ring_wdata[1]),
    .rdata (ring_rdata[1])
  );

  // Step marker
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_q <= 1'b0;
    end else if (step_start) begin
      ready_q <= 1'b0;
    end else if (head_mark_pass) begin
      ready_q <= 1'b1;
    end
  end

  // ===============================================================
  // Ring clearing after reset
  // ===============================================================

  logic       clearing_q;
  logic [7:0] clear_address_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      clearing_q      <= 1'b1;
      clear_address_q <= '0;
    end else if (clearing_q) begin
      clear_address_q <= clear_address_q + 8'd1;
      if (clear_address_q == 8'(CLEAR_CYCLES - 1)) begin
        clearing_q <= 1'b0;
      end
    end
  end

  // ===============================================================
  // Update sequence
  // ===============================================================

  // A slot is two cycles: the state read of an index, then its write-back cycle.
  // The prologue slot fetches group 0, and the slot of each group's last index fetches the next group.
  logic       updating_q;
  logic       running_q;
  logic       issue_q;
  logic       first_q;
  logic       second_q;
  logic       slot_index_q;
  logic [7:0] index_q;
  logic       fetch_q;
  logic [4:0] fetch_group_q;
  logic [7:0] inflight_q;
  logic       write_back_valid_q;

  logic       boundary;
  logic [7:0] next_index;
  logic       last_issued;
  logic       issue_next;
  logic       fetch_next;
  logic       read_now;
  logic       neuron_out_valid;

  assign boundary    = running_q && !first_q;
  assign next_index  = slot_index_q ? index_q + 8'd1 : index_q;
  assign last_issued = slot_index_q && (index_q == 8'(LAST_INDEX));
  assign issue_next  = boundary && !last_issued && spike_go;
  assign fetch_next  = issue_next && (next_index[2:0] == 3'd7) && (32'(next_index) < LAST_INDEX);
  assign read_now    = issue_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      updating_q   <= 1'b0;
      running_q    <= 1'b0;
      issue_q      <= 1'b0;
      first_q      <= 1'b0;
      second_q     <= 1'b0;
      slot_index_q <= 1'b0;
      fetch_q      <= 1'b0;
    end else if (step_start) begin
      updating_q   <= 1'b1;
      running_q    <= 1'b1;
      issue_q      <= 1'b0;
      first_q      <= 1'b1;
      second_q     <= 1'b0;
      slot_index_q <= 1'b0;
      fetch_q      <= 1'b1;
    end else begin
      issue_q  <= issue_next;
      first_q  <= issue_next;
      second_q <= first_q;
      if (issue_next) begin
        slot_index_q <= 1'b1;
        fetch_q      <= fetch_next;
      end
      if (boundary && last_issued) begin
        running_q <= 1'b0;
      end
      if (!running_q && inflight_q == '0 && !write_back_valid_q) begin
        updating_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_start) begin
      index_q       <= '0;
      fetch_group_q <= '0;
    end else if (issue_next) begin
      index_q       <= next_index;
      fetch_group_q <= next_index[7:3] + 5'd1;
    end
  end

  // Indexes issued and not yet returned by the neuron
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      inflight_q <= '0;
    end else begin
      inflight_q <= inflight_q + 8'(read_now) - 8'(result);
    end
  end

  // ===============================================================
  // Lane ring accesses
  // ===============================================================

  // Fetches write zero, and the macro returns the word as it was, so one access reads and clears.
  access_phase_t access_phase_q;
  logic          ring_run_next;
  logic [1:0]    own_ce_q;
  logic [1:0]    own_we_q;
  logic [7:0]    own_addr_q;
  logic          own_exc_q;
  logic          own_inh_q;
  logic          capture_exc_q;
  logic          capture_inh_q;
  logic          capture_bank_q;
  logic [4:0]    group;
  logic          fetch_exc_next;
  logic          fetch_inh_next;

  assign fetch_exc_next = step_start || fetch_next;
  assign fetch_inh_next = first_q && fetch_q;
  assign group          = step_start ? 5'd0 : (fetch_next ? next_index[7:3] + 5'd1 : fetch_group_q);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      own_ce_q  <= '0;
      own_we_q  <= '0;
      own_exc_q <= 1'b0;
      own_inh_q <= 1'b0;
    end else begin
      own_exc_q <= fetch_exc_next;
      own_inh_q <= fetch_inh_next;
      if (fetch_exc_next || fetch_inh_next) begin
        own_ce_q <= group[0] ? 2'b10 : 2'b01;
        own_we_q <= group[0] ? 2'b10 : 2'b01;
      end else if (ring_run_next) begin
        own_ce_q <= access_address[8] ? 2'b10 : 2'b01;
        own_we_q <= '0;
      end else begin
        own_ce_q <= '0;
        own_we_q <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_exc_next || fetch_inh_next) begin
      own_addr_q <= {group[4:1], !fetch_exc_next, step_slot};
    end else begin
      own_addr_q <= access_address[7:0];
    end
  end

  assign lane_ce   = clearing_q ? 2'b11 : own_ce_q;
  assign lane_we   = clearing_q ? 2'b11 : own_we_q;
  assign lane_addr = clearing_q ? clear_address_q : own_addr_q;

  // Fetched words of the current group
  logic [127:0] exc_word_q;
  logic [127:0] inh_word_q;

  always_ff @(posedge clk) begin
    capture_exc_q  <= own_exc_q;
    capture_inh_q  <= own_inh_q;
    capture_bank_q <= own_ce_q[1];
  end

  always_ff @(posedge clk) begin
    if (capture_exc_q) begin
      exc_word_q <= ring_rdata[capture_bank_q];
    end
    if (capture_inh_q) begin
      inh_word_q <= ring_rdata[capture_bank_q];
    end
  end

  // ===============================================================
  // Neuron inputs
  // ===============================================================

  // The excitatory weight is taken a cycle early, before the next group's word replaces it.
  logic [15:0] take_exc_q;
  logic [7:0]  take_index_q;
  logic        neuron_valid_q;
  logic [7:0]  neuron_index_q;
  logic [63:0] neuron_state_q;
  logic [15:0] neuron_exc_q;
  logic [15:0] neuron_inh_q;
  logic [63:0] state_rdata;

  always_ff @(posedge clk) begin
    if (read_now) begin
      take_exc_q   <= exc_word_q[16*index_q[2:0] +: 16];
      take_index_q <= index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      neuron_valid_q <= 1'b0;
    end else begin
      neuron_valid_q <= second_q && slot_index_q;
    end
  end

  always_ff @(posedge clk) begin
    if (second_q && slot_index_q) begin
      neuron_index_q <= take_index_q;
      neuron_state_q <= state_rdata;
      neuron_exc_q   <= take_exc_q;
      neuron_inh_q   <= inh_word_q[16*take_index_q[2:0] +: 16];
    end
  end

  // ===============================================================
  // Neuron datapath
  // ===============================================================

  logic        neuron_clk;
  logic        gate_enable_q;
  logic        neuron_table_read;
  logic [5:0]  neuron_table_addr;
  logic [27:0] table_rdata;
  logic [7:0]  neuron_out_index;
  logic [63:0] neuron_out_state;
  logic        neuron_out_spike;
  logic        neuron_sat_exc;
  logic        neuron_sat_inh;
  logic        neuron_busy;

  // Open during reset too, so that the neuron's valid bits see it
  always_ff @(posedge clk) begin
    gate_enable_q <= !rst_q || updating_q || neuron_busy;
  end

  npe_clock_gate u_neuron_gate (
    .clk         (clk),
    .enable      (gate_enable_q),
    .test_enable (scan_en),
    .gated_clk   (neuron_clk)
  );

  npe_neuron u_neuron (
    .clk           (neuron_clk),
    .rst_n         (rst_q),
    .in_valid      (neuron_valid_q),
    .in_index      (neuron_index_q),
    .in_state      (neuron_state_q),
    .in_weight_exc (neuron_exc_q),
    .in_weight_inh (neuron_inh_q),
    .in_params     (params),
    .table_read    (neuron_table_read),
    .table_addr    (neuron_table_addr),
    .table_rdata   (table_rdata),
    .out_valid     (neuron_out_valid),
    .out_index     (neuron_out_index),
    .out_state     (neuron_out_state),
    .out_spike     (neuron_out_spike),
    .out_sat_exc   (neuron_sat_exc),
    .out_sat_inh   (neuron_sat_inh),
    .busy          (neuron_busy)
  );

  logic exists;

  assign exists         = 32'(neuron_out_index) * LANES + LANE < TILE_NEURONS;
  assign result         = updating_q && neuron_out_valid;
  assign spike          = result && exists && neuron_out_spike;
  assign spike_index    = neuron_out_index;
  assign cond_saturated = {result && exists && neuron_sat_inh, result && exists && neuron_sat_exc};

  // ===============================================================
  // State bank
  // ===============================================================

  logic [7:0]  write_back_index_q;
  logic [63:0] write_back_state_q;
  logic        write_back_go;
  logic        filling_q;
  logic [7:0]  fill_address_q;
  logic        state_run;
  logic        state_ce;
  logic        state_we;
  logic [7:0]  state_addr;
  logic [63:0] state_wdata;

  // A result waits at most one cycle for the read of the next index.
  assign write_back_go = write_back_valid_q && !read_now;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      write_back_valid_q <= 1'b0;
    end else if (result) begin
      write_back_valid_q <= 1'b1;
    end else if (write_back_go) begin
      write_back_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result) begin
      write_back_index_q <= neuron_out_index;
      write_back_state_q <= neuron_out_state;
    end
  end

  // Fill
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      filling_q      <= 1'b0;
      fill_address_q <= '0;
    end else if (fill_start) begin
      filling_q      <= 1'b1;
      fill_address_q <= '0;
    end else if (filling_q) begin
      fill_address_q <= fill_address_q + 8'd1;
      if (fill_address_q == 8'(LANE_DEPTH - 1)) begin
        filling_q <= 1'b0;
      end
    end
  end

  // Port choice
  assign state_run = (access_phase_q == ACCESS_RUN) && (access_target == ACCESS_STATE);

  // Update, fill and configuration access never overlap, so the write data ignores the read.
  always_comb begin
    state_ce = read_now || write_back_go || filling_q || state_run;
    state_we = !read_now && (write_back_valid_q || filling_q || access_write);
    if (read_now) begin
      state_addr = index_q;
    end else if (write_back_valid_q) begin
      state_addr = write_back_index_q;
    end else if (filling_q) begin
      state_addr = fill_address_q;
    end else begin
      state_addr = access_address[7:0];
    end
    if (write_back_valid_q) begin
      state_wdata = write_back_state_q;
    end else if (filling_q) begin
      state_wdata = fill_word;
    end else begin
      state_wdata = access_wdata;
    end
  end

  npe_sram_state u_state (
    .clk   (clk),
    .ce    (state_ce),
    .we    (state_we),
    .addr  (state_addr),
    .wdata (state_wdata),
    .rdata (state_rdata)
  );

  // ===============================================================
  // Table
  // ===============================================================

  logic       table_run;
  logic       table_ce;
  logic       table_we;
  logic [5:0] table_addr;

  assign table_run  = (access_phase_q == ACCESS_RUN) && (access_target == ACCESS_TABLE);
  assign table_ce   = updating_q ? neuron_table_read : table_run;
  assign table_we   = !updating_q && table_run && access_write;
  assign table_addr = updating_q ? neuron_table_addr : access_address[5:0];

  npe_sram_table u_table (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (access_wdata[27:0]),
    .rdata (table_rdata)
  );

  // ===============================================================
  // Configuration access
  // ===============================================================

  // A ring read first lets the delivery drain, so it sees every event that left the queue.
  logic        access_done_q;
  logic [31:0] access_rdata_q;

  assign ring_run_next = (access_phase_q == ACCESS_DRAIN) && delivery_empty;
  assign hold          = clearing_q || (access_phase_q != ACCESS_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      access_phase_q <= ACCESS_IDLE;
      access_done_q  <= 1'b0;
    end else begin
      access_done_q <= 1'b0;
      case (access_phase_q)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_phase_q <= (access_target == ACCESS_RING) ? ACCESS_DRAIN : ACCESS_RUN;
          end
        end
        ACCESS_DRAIN: begin
          if (delivery_empty) begin
            access_phase_q <= ACCESS_RUN;
          end
        end
        ACCESS_RUN: begin
          if (access_write) begin
            access_phase_q <= ACCESS_IDLE;
            access_done_q  <= 1'b1;
          end else begin
            access_phase_q <= ACCESS_CAPTURE;
          end
        end
        default: begin
          access_phase_q <= ACCESS_IDLE;
          access_done_q  <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_phase_q == ACCESS_CAPTURE) begin
      case (access_target)
        ACCESS_STATE: access_rdata_q <= access_part[0] ? state_rdata[63:32] : state_rdata[31:0];
        ACCESS_TABLE: access_rdata_q <= {4'd0, table_rdata};
        default:      access_rdata_q <= ring_rdata[access_address[8]][32*access_part +: 32];
      endcase
    end
  end

  // ===============================================================
  // Outputs
  // ===============================================================

  assign ready        = ready_q;
  assign updating     = updating_q;
  assign filling      = filling_q;
  assign clearing     = clearing_q;
  assign issue        = read_now;
  // Every cycle from the first index slot to the end of the last one, pauses included
  assign index_cycle  = running_q && slot_index_q;
  assign access_done  = access_done_q;
  assign access_rdata = access_rdata_q;

  // ===============================================================
  // Assertions
  // ===============================================================

  // Event latency without contention: tile input register at edge b, ring write at the macro at edge b + 5
  logic       probe_single;
  logic       probe_none;
  logic [8:0] probe_key;
  logic       quiet;

  always_comb begin
    int found;
    found     = 0;
    probe_key = '0;
    for (int k = 0; k < 4; k++) begin
      logic [9:0] neuron;
      logic [4:0] probe_group;
      neuron      = beat_data[32*k + EV_NEURON_LSB +: 10];
      probe_group = 5'(32'(neuron) / LANES / 8);
      if (beat_keep[k] && (32'(neuron) % LANES == LANE)) begin
        found     = found + 1;
        probe_key = {probe_group[0], probe_group[4:1], beat_data[32*k + EV_RECEPTOR_BIT],
                     beat_data[32*k + EV_DELAY_LSB +: 3]};
      end
    end
    probe_single = beat_valid && !beat_mark && (found == 1);
    probe_none   = !beat_valid || (found == 0);
  end

  assign quiet = !updating_q && !step_start && !clearing_q && (access_phase_q == ACCESS_IDLE) && !access_start;

  logic probe_start;

  assign probe_start = probe_single && queue_empty && delivery_empty && quiet;

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    ($past(probe_start, 4) && $past(quiet && probe_none, 3) && $past(quiet, 2) && $past(quiet, 1))
    |-> (ring_we[$past(probe_key[8], 4)] && ring_ce[$past(probe_key[8], 4)]
         && ring_addr[$past(probe_key[8], 4)] == $past(probe_key[7:0], 4)))
    else $error("lane %0d event missed its ring write budget", LANE);

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    result |-> (!write_back_valid_q || write_back_go))
    else $error("lane %0d write-back overrun", LANE);

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    issue_q == (first_q && slot_index_q));

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    step_start |-> (!updating_q && !filling_q && !clearing_q && ready_q && access_phase_q == ACCESS_IDLE));

  assert property (@(posedge clk) disable iff (rst_q !== 1'b1)
    (fill_start || access_start)
    |-> (!updating_q && !filling_q && !clearing_q && access_phase_q == ACCESS_IDLE));

endmodule
