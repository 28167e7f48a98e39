// ---------------------------------------------------------------
// npe_egress.sv : spike merge of the four tiles into the egress
// ---------------------------------------------------------------
module npe_egress
  import npe_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Spikes from the stations
  input  logic [TILES-1:0]      spike_valid,
  input  logic [TILES-1:0][9:0] spike_neuron,
  output logic [TILES-1:0]      spike_ready,

  // Stamp
  input  logic [15:0]           step,
  input  logic [3:0]            cluster_id,

  // Router egress
  output logic                  egress_valid,
  output logic [1:0]            egress_keep,
  output logic [63:0]           egress_data,
  input  logic                  egress_ready,

  output logic                  empty
);

  localparam int DEPTH    = EGRESS_FIFO_DEPTH;
  localparam int PTR_BITS = $clog2(DEPTH);

  // ===============================================================
  // Local reset
  // ===============================================================

  // One register stage splits the core reset tree by unit
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // ===============================================================
  // Tile FIFOs
  // ===============================================================

  logic [9:0]          fifo_q [TILES][DEPTH];
  logic [PTR_BITS-1:0] write_ptr_q [TILES];
  logic [PTR_BITS-1:0] read_ptr_q [TILES];
  logic [PTR_BITS:0]   count_q [TILES];
  logic [TILES-1:0]    ready_q;
  logic [TILES-1:0]    head_valid;
  logic [9:0]          head [TILES];
  logic [TILES-1:0]    pop;

  for (genvar t = 0; t < TILES; t++) begin : gen_fifo
    logic [PTR_BITS:0] count_next;
    logic [PTR_BITS:0] committed;

    assign head_valid[t] = count_q[t] != '0;
    assign head[t]       = fifo_q[t][read_ptr_q[t]];
    assign count_next    = count_q[t] + (PTR_BITS+1)'(spike_valid[t]) - (PTR_BITS+1)'(pop[t]);

    // The ready counts the FIFO, the station and a spike at each of the
    // next two edges. Pops are left out.
    assign committed = count_q[t] + (PTR_BITS+1)'(spike_valid[t]) + (PTR_BITS+1)'(ready_q[t]) + 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        write_ptr_q[t] <= '0;
        read_ptr_q[t]  <= '0;
        count_q[t]     <= '0;
        ready_q[t]     <= 1'b0;
      end else begin
        if (spike_valid[t]) begin
          write_ptr_q[t] <= write_ptr_q[t] + 1'b1;
        end
        if (pop[t]) begin
          read_ptr_q[t] <= read_ptr_q[t] + 1'b1;
        end
        count_q[t] <= count_next;
        ready_q[t] <= committed <= (PTR_BITS+1)'(DEPTH);
      end
    end

    always_ff @(posedge clk) begin
      if (spike_valid[t]) begin
        fifo_q[t][write_ptr_q[t]] <= spike_neuron[t];
      end
    end

    // FIFO never overflows
    assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
      count_next <= (PTR_BITS+1)'(DEPTH));
  end

  assign spike_ready = ready_q;

  // ===============================================================
  // Merge of two spikes a cycle by round robin
  // ===============================================================

  logic        merge_valid_q;
  logic [1:0]  merge_keep_q;
  logic [11:0] merge_spike_q [2];
  logic [1:0]  turn_q;
  logic        merge_load;
  logic        first_found;
  logic        second_found;
  logic [1:0]  first;
  logic [1:0]  second;

  always_comb begin
    first_found  = 1'b0;
    second_found = 1'b0;
    first        = '0;
    second       = '0;
    for (int i = 0; i < TILES; i++) begin
      if (head_valid[turn_q + 2'(i)]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first       = turn_q + 2'(i);
        end else if (!second_found) begin
          second_found = 1'b1;
          second       = turn_q + 2'(i);
        end
      end
    end
  end

  // Output stage that will take the merge register
  logic skid_valid_q;

  assign merge_load = !merge_valid_q || !skid_valid_q;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      pop[t] = merge_load && ((first_found && first == 2'(t)) || (second_found && second == 2'(t)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      merge_valid_q <= 1'b0;
      turn_q        <= '0;
    end else if (merge_load) begin
      merge_valid_q <= first_found;
      if (second_found) begin
        turn_q <= second + 2'd1;
      end else if (first_found) begin
        turn_q <= first + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (merge_load) begin
      merge_keep_q     <= {second_found, first_found};
      merge_spike_q[0] <= {first, head[first]};
      merge_spike_q[1] <= {second, head[second]};
    end
  end

  // ===============================================================
  // Output register and skid buffer
  // ===============================================================

  logic        out_valid_q;
  logic [1:0]  out_keep_q;
  logic [11:0] out_spike_q [2];
  logic [19:0] stamp_q;
  logic [1:0]  skid_keep_q;
  logic [11:0] skid_spike_q [2];
  logic        move;
  logic        out_free;

  assign move     = merge_valid_q && !skid_valid_q;
  assign out_free = !out_valid_q || egress_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q  <= skid_valid_q || move;
      skid_valid_q <= 1'b0;
    end else if (move) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (skid_valid_q) begin
        out_keep_q  <= skid_keep_q;
        out_spike_q <= skid_spike_q;
      end else begin
        out_keep_q  <= merge_keep_q;
        out_spike_q <= merge_spike_q;
      end
    end
    if (!skid_valid_q) begin
      skid_keep_q  <= merge_keep_q;
      skid_spike_q <= merge_spike_q;
    end
  end

  // The stamp loads only while the output is empty. Spikes of one step
  // leave before the step number changes, so the stamp of a held or
  // streaming beat is already right.
  always_ff @(posedge clk) begin
    if (!out_valid_q) begin
      stamp_q <= {step, cluster_id};
    end
  end

  // out_valid_q takes the reset an edge after rst_n_q falls, so the port is gated to be low from that edge
  assign egress_valid = out_valid_q && rst_n_q;
  assign egress_keep  = out_keep_q;
  assign egress_data  = {stamp_q, out_spike_q[1], stamp_q, out_spike_q[0]};

  // ===============================================================
  // Empty path
  // ===============================================================

  logic fifos_empty;

  always_comb begin
    fifos_empty = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      fifos_empty = fifos_empty && count_q[t] == '0;
    end
  end

  assign empty = fifos_empty && spike_valid == '0 && !merge_valid_q && !skid_valid_q && !out_valid_q;

  // ===============================================================
  // Assertions
  // ===============================================================

  // A lone spike reaches the output register three edges after the station
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    $past($onehot(spike_valid) && fifos_empty && !merge_valid_q && !skid_valid_q && !out_valid_q, 3)
      |-> out_valid_q);

  // A held beat stays on the port until the router takes it
  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
    (egress_valid && !egress_ready) |=> (egress_valid && $stable(egress_data) && $stable(egress_keep)));

endmodule
