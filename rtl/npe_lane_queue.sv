// ---------------------------------------------------------------
// npe_lane_queue.sv : event queue of one lane with registered head
// ---------------------------------------------------------------
module npe_lane_queue #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Beat in the tile input register
  input  logic                 beat_valid,
  input  logic                 beat_mark,
  input  logic [3:0]           beat_keep,
  input  logic [127:0]         beat_data,
  output logic                 room_one,
  output logic                 room_two,

  // Head of the queue
  output logic                 head_valid,
  output npe_pkg::lane_entry_t head,
  input  logic                 head_pop,
  input  logic                 head_mark_pass,
  output logic                 empty
);

  import npe_pkg::*;

  localparam int ROWS = LANE_QUEUE_ROWS;

  // An event as stored, without the marker and presence flags
  typedef struct packed {
    logic [7:0]  index;
    logic        receptor;
    logic [2:0]  slot;
    logic [15:0] weight;
  } slot_event_t;

  function automatic logic [ROWS-1:0] rotate_row(input logic [ROWS-1:0] value);
    return {value[ROWS-2:0], value[ROWS-1]};
  endfunction

  // ===============================================================
  // Events of this lane in the beat
  // ===============================================================

  // A beat that brings the lane an event or a marker takes one row, its slots in place.
  logic [3:0]  selected;
  slot_event_t beat_event [4];
  logic [3:0]  beat_first;
  logic        beat_takes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] neuron;
      neuron                  = beat_data[32*k + EV_NEURON_LSB +: 10];
      selected[k]             = beat_keep[k] && (32'(neuron) % LANES == LANE);
      beat_event[k].index     = 8'(32'(neuron) / LANES);
      beat_event[k].receptor  = beat_data[32*k + EV_RECEPTOR_BIT];
      beat_event[k].slot      = beat_data[32*k + EV_DELAY_LSB +: 3];
      beat_event[k].weight    = beat_data[32*k + EV_WEIGHT_LSB +: 16];
    end
    beat_first = selected & (~selected + 1'b1);
    beat_takes = beat_valid && (beat_mark || selected != '0);
  end

  // ===============================================================
  // Rows
  // ===============================================================

  slot_event_t     memory  [ROWS][4];
  logic [3:0]      pending_q [ROWS];
  logic [ROWS-1:0] marked_q;
  logic [ROWS-1:0] filled_q;
  logic [ROWS-1:0] row_write_q;
  logic [ROWS-1:0] row_read_q;
  logic [2:0]      used_q;
  logic            freed_q;

  // Every free row takes the beat, so the rows' enables wait for no decision.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (!filled_q[r]) begin
        for (int k = 0; k < 4; k++) begin
          memory[r][k] <= beat_event[k];
        end
      end
    end
  end

  // ===============================================================
  // Head
  // ===============================================================

  // The next entry is the first pending slot of the oldest row, or the beat itself when no row waits.
  // The pop comes late from the delivery, so it only chooses between values made without it.
  logic        stored;
  logic [3:0]  row_pending;
  logic        row_marked;
  slot_event_t row_event [4];
  logic [3:0]  row_first;
  lane_entry_t stored_entry;
  lane_entry_t beat_entry;
  lane_entry_t next_entry;
  logic        available;
  logic        load;
  logic        head_valid_q;
  lane_entry_t head_q;

  always_comb begin
    stored      = (filled_q & row_read_q) != '0;
    row_pending = '0;
    row_marked  = 1'b0;
    for (int k = 0; k < 4; k++) begin
      row_event[k] = '0;
    end
    for (int r = 0; r < ROWS; r++) begin
      if (row_read_q[r]) begin
        row_pending = row_pending | pending_q[r];
        row_marked  = row_marked | marked_q[r];
        for (int k = 0; k < 4; k++) begin
          row_event[k] = row_event[k] | memory[r][k];
        end
      end
    end
    row_first = row_pending & (~row_pending + 1'b1);

    stored_entry           = '0;
    stored_entry.mark      = row_marked;
    stored_entry.has_event = row_pending != '0;
    beat_entry             = '0;
    beat_entry.mark        = beat_mark;
    beat_entry.has_event   = selected != '0;
    for (int k = 0; k < 4; k++) begin
      if (row_first[k]) begin
        {stored_entry.index, stored_entry.receptor, stored_entry.slot, stored_entry.weight} = row_event[k];
      end
      if (beat_first[k]) begin
        {beat_entry.index, beat_entry.receptor, beat_entry.slot, beat_entry.weight} = beat_event[k];
      end
    end
  end

  assign available  = stored || beat_takes;
  assign next_entry = stored ? stored_entry : beat_entry;
  assign load       = head_pop ? available : (!head_valid_q && available);

  always_ff @(posedge clk) begin
    if (load) begin
      head_q <= next_entry;
    end else if (head_mark_pass) begin
      head_q.mark <= 1'b0;
    end
  end

  // ===============================================================
  // Row state
  // ===============================================================

  // A row is freed when its last pending slot goes to the head. A beat that goes to the head
  // straight away keeps a row only for the slots behind its first.
  logic [3:0]      beat_rest;
  logic            beat_row;
  logic [3:0]      row_rest;
  logic            row_done;

  assign beat_rest = selected & ~beat_first;
  assign row_rest  = row_pending & ~row_first;
  assign row_done  = row_rest == '0;

  always_comb begin
    beat_row = beat_takes && (stored || !load || beat_rest != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled_q     <= '0;
      row_write_q  <= ROWS'(1);
      row_read_q   <= ROWS'(1);
      used_q       <= '0;
      freed_q      <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (beat_row && row_write_q[r]) begin
          filled_q[r]  <= 1'b1;
          marked_q[r]  <= beat_mark && (stored || !load);
          pending_q[r] <= (stored || !load) ? selected : beat_rest;
        end else if (load && stored && row_read_q[r]) begin
          filled_q[r]  <= !row_done;
          marked_q[r]  <= 1'b0;
          pending_q[r] <= row_rest;
        end
      end
      row_write_q  <= beat_row ? rotate_row(row_write_q) : row_write_q;
      row_read_q   <= (load && stored && row_done) ? rotate_row(row_read_q) : row_read_q;
      freed_q      <= load && stored && row_done;
      used_q       <= used_q + 3'(beat_row) - 3'(freed_q);
      head_valid_q <= load || (head_valid_q && !head_pop);
    end
  end

  assign head_valid = head_valid_q;
  assign head       = head_q;
  assign empty      = (filled_q == '0) && !head_valid_q;

  // ===============================================================
  // Room for the beats in flight
  // ===============================================================

  // The row count lags the frees by a cycle, so it errs on the full side. One more beat may follow
  // the one in the input register, or two when event_ready is already high.
  always_comb begin
    room_one = 32'(used_q) + 32'(beat_takes) + 1 <= ROWS;
    room_two = 32'(used_q) + 32'(beat_takes) + 2 <= ROWS;
  end

  // ===============================================================
  // Assertions
  // ===============================================================

  assert property (@(posedge clk) disable iff (!rst_n)
    beat_row |-> ((filled_q & row_write_q) == '0))
    else $error("lane %0d queue overflow", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    (beat_valid && beat_mark) |-> beat_takes)
    else $error("lane %0d lost a step marker", LANE);

  assert property (@(posedge clk) disable iff (!rst_n)
    $onehot(row_write_q) && $onehot(row_read_q));

  assert property (@(posedge clk) disable iff (!rst_n)
    (filled_q & row_read_q) != '0 |-> (row_pending != '0 || row_marked));

  assert property (@(posedge clk) disable iff (!rst_n)
    head_pop |-> head_valid_q);

endmodule
