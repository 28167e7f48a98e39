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

  localparam int DEPTH      = LANE_QUEUE_DEPTH;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [DEPTH-1:0] rotate_one(input logic [DEPTH-1:0] value);
    return {value[DEPTH-2:0], value[DEPTH-1]};
  endfunction

  // ===============================================================
  // Events of this lane in the beat, packed to the front
  // ===============================================================

  // The beat's events for this lane take consecutive entries. A marker rides on the first of them,
  // or takes an entry of its own when the beat brings the lane no event.
  logic [3:0]  selected;
  lane_entry_t slot_entry [4];
  lane_entry_t packed_entry [4];
  logic [2:0]  selected_count;
  logic [2:0]  beat_entries;
  logic        beat_takes;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [9:0] neuron;
      neuron                  = beat_data[32*k + EV_NEURON_LSB +: 10];
      selected[k]             = beat_keep[k] && (32'(neuron) % LANES == LANE);
      slot_entry[k]           = '0;
      slot_entry[k].has_event = 1'b1;
      slot_entry[k].index     = 8'(32'(neuron) / LANES);
      slot_entry[k].receptor  = beat_data[32*k + EV_RECEPTOR_BIT];
      slot_entry[k].slot      = beat_data[32*k + EV_DELAY_LSB +: 3];
      slot_entry[k].weight    = beat_data[32*k + EV_WEIGHT_LSB +: 16];
    end

    selected_count = '0;
    for (int j = 0; j < 4; j++) begin
      packed_entry[j] = '0;
    end
    for (int k = 0; k < 4; k++) begin
      if (selected[k]) begin
        packed_entry[selected_count[1:0]] = slot_entry[k];
      end
      selected_count = selected_count + 3'(selected[k]);
    end
    packed_entry[0].mark = beat_mark;

    beat_takes   = beat_valid && (beat_mark || selected != '0);
    beat_entries = !beat_valid ? 3'd0 : (selected_count != '0) ? selected_count : 3'(beat_mark);
  end

  // ===============================================================
  // Entries
  // ===============================================================

  lane_entry_t            memory [DEPTH];
  logic [DEPTH-1:0]       write_q;
  logic [DEPTH-1:0]       read_q;
  logic [COUNT_BITS-1:0]  used_q;
  logic                   stored;
  lane_entry_t            stored_entry;
  logic                   head_valid_q;
  lane_entry_t            head_q;
  logic                   load;
  logic                   bypass;
  logic [2:0]             written;
  logic                   freed;

  // A beat that finds the queue empty and the head free goes to the head, and only its later
  // events are stored. The pop comes late from the delivery, so it only chooses between values
  // made without it.
  always_comb begin
    stored       = used_q != '0;
    stored_entry = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (read_q[e]) begin
        stored_entry = stored_entry | memory[e];
      end
    end
    load    = head_pop ? (stored || beat_takes) : (!head_valid_q && (stored || beat_takes));
    bypass  = load && !stored && beat_takes;
    written = bypass ? beat_entries - 3'd1 : beat_entries;
    freed   = load && stored;
  end

  // Write positions, one to four places behind the write pointer
  logic [DEPTH-1:0] place [5];

  always_comb begin
    place[0] = write_q;
    for (int j = 1; j < 5; j++) begin
      place[j] = rotate_one(place[j - 1]);
    end
  end

  // Entry e takes packed event j when it lies j places behind the write pointer
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (3'(j) < written && place[j][e]) begin
          memory[e] <= bypass ? packed_entry[(j + 1) % 4] : packed_entry[j];
        end
      end
    end
  end

  // ===============================================================
  // Head
  // ===============================================================

  always_ff @(posedge clk) begin
    if (load) begin
      head_q <= stored ? stored_entry : packed_entry[0];
    end else if (head_mark_pass) begin
      head_q.mark <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q      <= DEPTH'(1);
      read_q       <= DEPTH'(1);
      used_q       <= '0;
      head_valid_q <= 1'b0;
    end else begin
      write_q      <= place[written];
      read_q       <= freed ? rotate_one(read_q) : read_q;
      used_q       <= used_q + COUNT_BITS'(written) - COUNT_BITS'(freed);
      head_valid_q <= load || (head_valid_q && !head_pop);
    end
  end

  assign head_valid = head_valid_q;
  assign head       = head_q;
  assign empty      = !stored && !head_valid_q;

  // ===============================================================
  // Room for the beats in flight
  // ===============================================================

  // One more beat of four events may follow the one in the input register, or two when
  // event_ready is already high.
  always_comb begin
    room_one = 32'(used_q) + 32'(beat_entries) + 4 <= DEPTH;
    room_two = 32'(used_q) + 32'(beat_entries) + 8 <= DEPTH;
  end

  // ===============================================================
  // Assertions
  // ===============================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    32'(used_q) + 32'(written) <= DEPTH)
    else $error("lane %0d queue overflow", LANE);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (beat_valid && beat_mark) |-> beat_takes)
    else $error("lane %0d lost a step marker", LANE);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $onehot(write_q) && $onehot(read_q));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    head_pop |-> head_valid_q);

endmodule
