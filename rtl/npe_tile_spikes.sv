// ---------------------------------------------------------------
// npe_tile_spikes.sv : spike queue and output register of a tile
// ---------------------------------------------------------------
module npe_tile_spikes (
  input  logic                              clk,
  input  logic                              rst_n,

  // Lanes
  input  logic [npe_pkg::LANES-1:0]         lane_spike,
  input  logic [npe_pkg::LANES-1:0][7:0]    lane_index,
  input  logic [npe_pkg::LANES-1:0]         lane_issue,
  input  logic [npe_pkg::LANES-1:0]         lane_result,
  output logic                              go,
  output logic                              empty,

  // Spike port
  output logic                              spike_valid,
  output logic [9:0]                        spike_neuron,
  input  logic                              spike_ready
);

  import npe_pkg::*;

  // One bank a lane, since the order of spikes within a step is free. A lane at full rate has
  // NEURON_LATENCY / 2 + 1 indexes counted in flight and two more issued behind the counts, so a bank
  // needs SPIKE_BANK_SLACK rows beyond those to hold the spikes that wait for the output register
  // without stopping the lanes.
  localparam int ROWS       = SPIKE_QUEUE_DEPTH / LANES > NEURON_LATENCY / 2 + 3 + SPIKE_BANK_SLACK
                              ? SPIKE_QUEUE_DEPTH / LANES : NEURON_LATENCY / 2 + 3 + SPIKE_BANK_SLACK;
  localparam int COUNT_BITS = $clog2(ROWS + 1) + 1;

  function automatic logic [ROWS-1:0] rotate_row(input logic [ROWS-1:0] value);
    return {value[ROWS-2:0], value[ROWS-1]};
  endfunction

  // ===============================================================
  // Banks
  // ===============================================================

  logic [7:0]       memory      [LANES][ROWS];
  logic [ROWS-1:0]  row_write_q [LANES];
  logic [ROWS-1:0]  row_read_q  [LANES];
  logic [ROWS-1:0]  filled_q    [LANES];
  logic [ROWS-1:0]  head_row    [LANES];
  logic [LANES-1:0] taken_q;
  logic [LANES-1:0] full;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (lane_spike[l] && row_write_q[l][r]) begin
          memory[l][r] <= lane_index[l];
        end
      end
    end
  end

  // ===============================================================
  // Output register
  // ===============================================================

  // spike_ready moves the output register in the cycle it is seen, as the port's handshake demands.
  // It arrives late, so it drives only the output register and taken_q. The read pointers, the filled
  // bits and the counts follow taken_q a cycle later, so each bank's head is prepared for both places
  // of its read pointer and taken_q picks between them before the lowest ready bank is chosen.
  logic [LANES-1:0] ready_bank;
  logic [LANES-1:0] pick;
  logic [7:0]       bank_head [LANES];
  logic [9:0]       next_neuron;
  logic             waiting;
  logic             advance;
  logic             take;
  logic             spike_valid_q;
  logic [9:0]       spike_neuron_q;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [ROWS-1:0] after;
      logic [7:0]      head_now;
      logic [7:0]      head_after;
      after      = rotate_row(row_read_q[l]);
      head_now   = '0;
      head_after = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_read_q[l][r]) begin
          head_now = head_now | memory[l][r];
        end
        if (after[r]) begin
          head_after = head_after | memory[l][r];
        end
      end
      head_row[l]   = taken_q[l] ? after : row_read_q[l];
      bank_head[l]  = taken_q[l] ? head_after : head_now;
      ready_bank[l] = taken_q[l] ? (filled_q[l] & after) != '0 : (filled_q[l] & row_read_q[l]) != '0;
    end

    pick = ready_bank & (~ready_bank + 1'b1);

    next_neuron = '0;
    for (int l = 0; l < LANES; l++) begin
      if (pick[l]) begin
        next_neuron = next_neuron | 10'(32'(bank_head[l]) * LANES + l);
      end
    end
  end

  assign waiting = ready_bank != '0;
  assign advance = !spike_valid_q || spike_ready;
  assign take    = advance && waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q       <= '0;
      spike_valid_q <= 1'b0;
    end else begin
      taken_q <= take ? pick : '0;
      if (advance) begin
        spike_valid_q <= waiting;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      spike_neuron_q <= next_neuron;
    end
  end

  assign spike_valid  = spike_valid_q;
  assign spike_neuron = spike_neuron_q;

  // ===============================================================
  // Pointers and room for everything in flight
  // ===============================================================

  // Every index in a lane's pipeline may still fire. Issues and results are counted a cycle after
  // they happen and a lane registers its issue a cycle after go, so up to two issues a lane may
  // follow the counts that go is made of. All lanes stop together, so they stay in step.
  logic [LANES-1:0] issue_q;
  logic [LANES-1:0] result_q;
  logic [COUNT_BITS-1:0] count_q    [LANES];
  logic [COUNT_BITS-1:0] inflight_q [LANES];
  logic             go_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q  <= '0;
      result_q <= '0;
      go_q     <= 1'b0;
      for (int l = 0; l < LANES; l++) begin
        row_write_q[l] <= ROWS'(1);
        row_read_q[l]  <= ROWS'(1);
        filled_q[l]    <= '0;
        count_q[l]     <= '0;
        inflight_q[l]  <= '0;
      end
    end else begin
      issue_q  <= lane_issue;
      result_q <= lane_result;
      go_q     <= full == '0;
      for (int l = 0; l < LANES; l++) begin
        row_write_q[l] <= lane_spike[l] ? rotate_row(row_write_q[l]) : row_write_q[l];
        row_read_q[l]  <= head_row[l];
        filled_q[l]    <= (filled_q[l] | (lane_spike[l] ? row_write_q[l] : '0))
                          & ~(taken_q[l] ? row_read_q[l] : '0);
        count_q[l]     <= count_q[l] + COUNT_BITS'(lane_spike[l]) - COUNT_BITS'(taken_q[l]);
        inflight_q[l]  <= inflight_q[l] + COUNT_BITS'(issue_q[l]) - COUNT_BITS'(result_q[l]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      full[l] = 32'(count_q[l]) + 32'(inflight_q[l]) + 2 > ROWS;
    end
  end

  logic any_filled;

  always_comb begin
    any_filled = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      any_filled = any_filled || (count_q[l] != '0) || (inflight_q[l] != '0);
    end
  end

  assign go    = go_q;
  assign empty = !any_filled && !spike_valid_q && (issue_q == '0) && (result_q == '0);

  // ===============================================================
  // Assertions
  // ===============================================================

  for (genvar l = 0; l < LANES; l++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(lane_spike[l] && (filled_q[l] & row_write_q[l] & ~(taken_q[l] ? row_read_q[l] : '0)) != '0))
      else $error("tile spike bank %0d overflow", l);

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      $onehot(row_write_q[l]) && $onehot(row_read_q[l]));
  end

  // Spike flag register set at edge f, spike_valid register holds it by edge f + 2
  logic [9:0] single_neuron;

  always_comb begin
    single_neuron = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_spike[l]) begin
        single_neuron = 10'(32'(lane_index[l]) * LANES + l);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    ($past($onehot(lane_spike) && !waiting, 2) && $past(advance, 1))
    |-> (spike_valid_q && spike_neuron_q == $past(single_neuron, 2)))
    else $error("spike missed its latency budget");

endmodule
