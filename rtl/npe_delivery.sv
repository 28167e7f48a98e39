// ---------------------------------------------------------------
// npe_delivery.sv : ring word updates of one lane with forwarding
// ---------------------------------------------------------------
module npe_delivery (
  input  logic                 clk,
  input  logic                 rst_n,

  // Head of the lane queue
  input  logic                 head_valid,
  input  npe_pkg::lane_entry_t head,
  output logic                 head_pop,
  output logic                 head_mark_pass,
  input  logic                 hold,

  // Ring accesses of the lane, registered
  input  logic [1:0]           lane_ce,
  input  logic [1:0]           lane_we,
  input  logic [7:0]           lane_addr,

  // Ring bank ports
  output logic [1:0]           ring_ce,
  output logic [1:0]           ring_we,
  output logic [1:0][7:0]      ring_addr,
  output logic [1:0][127:0]    ring_wdata,
  input  logic [1:0][127:0]    ring_rdata,

  output logic                 empty,
  output logic                 saturated
);

  import npe_pkg::*;

  localparam int PENDING = RING_PENDING;

  // A key names a ring word by its bank and word address.
  typedef logic [8:0] key_t;

  function automatic logic [15:0] field_of(input logic [127:0] word, input logic [2:0] field);
    return word[16*field +: 16];
  endfunction

  // ===============================================================
  // Pipeline registers
  // ===============================================================

  // Read stage, with the macro read in flight
  logic         read_valid_q;
  key_t         read_key_q;
  logic [2:0]   read_field_q;
  logic [15:0]  read_weight_q;
  logic         read_issued_q;

  // Add stage, with the newest word before the write stage's update
  logic         add_valid_q;
  key_t         add_key_q;
  logic [2:0]   add_field_q;
  logic [15:0]  add_weight_q;
  logic [127:0] add_base_q;
  logic [15:0]  add_operand_q;
  logic         add_after_write_q;
  logic         add_use_sum_q;

  // Write stage, with the new word
  logic         write_valid_q;
  key_t         write_key_q;
  logic [127:0] write_word_q;
  logic [15:0]  write_sum_q;

  // Writes delayed by the bank port
  logic [PENDING-1:0] pending_valid_q;
  key_t               pending_key_q  [PENDING];
  logic [127:0]       pending_word_q [PENDING];

  // ===============================================================
  // Bank ports
  // ===============================================================

  // A write stage word that the next sum replaces is never written.
  logic write_merged;
  logic write_request;

  assign write_merged  = add_valid_q && add_after_write_q;
  assign write_request = write_valid_q && !write_merged;

  // The delayed writes of each bank and the one to go first are registered with the entries.
  logic [1:0][PENDING-1:0] pending_pick_q;
  logic [1:0]              pending_any_q;
  logic [1:0]              write_wants;
  logic [1:0]              read_free;
  logic [PENDING-1:0]      pending_written;
  logic                    write_written;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_wants[b] = write_request && (write_key_q[8] == 1'(b));
      read_free[b]   = !lane_ce[b] && !pending_any_q[b] && !write_wants[b];
    end
    pending_written = '0;
    for (int b = 0; b < 2; b++) begin
      if (!lane_ce[b]) begin
        pending_written = pending_written | pending_pick_q[b];
      end
    end
    write_written = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (write_wants[b] && !lane_ce[b] && !pending_any_q[b]) begin
        write_written = 1'b1;
      end
    end
  end

  // ===============================================================
  // Issue from the queue head
  // ===============================================================

  key_t head_key;
  logic pipeline_empty;
  logic head_ready;
  logic hit_read;
  logic hit_add;
  logic hit_write;
  logic hit_pending;
  logic skip_read;
  logic issue;
  logic issue_read;

  assign head_key       = {head.index[3], head.index[7:4], head.receptor, head.slot};
  assign pipeline_empty = !read_valid_q && !add_valid_q && !write_valid_q && (pending_valid_q == '0);

  // The marker passes once every event ahead of it is in the ring.
  assign head_mark_pass = head_valid && head.mark && pipeline_empty && !hold;
  assign head_ready     = head_valid && head.has_event && (!head.mark || pipeline_empty) && !hold;

  // An event that finds its word in flight takes the newest sum and needs no read.
  logic               match_write;
  logic [PENDING-1:0] match_pending;

  always_comb begin
    match_write = write_key_q == head_key;
    for (int j = 0; j < PENDING; j++) begin
      match_pending[j] = pending_key_q[j] == head_key;
    end
    hit_read    = read_valid_q && (read_key_q == head_key);
    hit_add     = add_valid_q && (add_key_q == head_key);
    hit_write   = write_valid_q && match_write && !write_written;
    hit_pending = 1'b0;
    for (int j = 0; j < PENDING; j++) begin
      if (pending_valid_q[j] && match_pending[j] && !pending_written[j]) begin
        hit_pending = 1'b1;
      end
    end
  end

  // Every update in flight may still need a delayed-write entry, however long the lane holds a bank.
  logic [3:0] claims;
  logic       room;

  always_comb begin
    claims = 4'(read_valid_q) + 4'(add_valid_q) + 4'(write_valid_q);
    for (int j = 0; j < PENDING; j++) begin
      claims = claims + 4'(pending_valid_q[j]);
    end
    room = claims < 4'(PENDING);
  end

  assign skip_read  = hit_read || hit_add || hit_write || hit_pending;
  assign issue      = head_ready && room && (skip_read || read_free[head_key[8]]);
  assign issue_read = head_ready && room && !skip_read && read_free[head_key[8]];
  assign head_pop   = issue || (head_mark_pass && !head.has_event);

  // Port choice: lane access, then delayed writes, then the write stage, then the read
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic [7:0]   pending_addr;
      logic [127:0] pending_word;
      pending_addr = '0;
      pending_word = '0;
      for (int j = 0; j < PENDING; j++) begin
        if (pending_pick_q[b][j]) begin
          pending_addr = pending_addr | pending_key_q[j][7:0];
          pending_word = pending_word | pending_word_q[j];
        end
      end
      ring_ce[b] = lane_ce[b] || pending_any_q[b] || write_wants[b] || (issue_read && head_key[8] == 1'(b));
      if (lane_ce[b]) begin
        ring_we[b]    = lane_we[b];
        ring_addr[b]  = lane_addr;
        ring_wdata[b] = '0;
      end else if (pending_any_q[b]) begin
        ring_we[b]    = 1'b1;
        ring_addr[b]  = pending_addr;
        ring_wdata[b] = pending_word;
      end else if (write_wants[b]) begin
        ring_we[b]    = 1'b1;
        ring_addr[b]  = write_key_q[7:0];
        ring_wdata[b] = write_word_q;
      end else begin
        ring_we[b]    = 1'b0;
        ring_addr[b]  = head_key[7:0];
        ring_wdata[b] = write_word_q;
      end
    end
  end

  // ===============================================================
  // Read stage: newest copy of the word
  // ===============================================================

  // Sources from newest to oldest: the add stage's input word, the write stage, a delayed write, the macro.
  // The matches are made at issue: the read stage then meets in the add stage what the issue saw
  // in the read stage, and in the write stage what it saw in the add stage.
  logic               from_add_q;
  logic               from_write_q;
  logic [PENDING-1:0] from_pending_q;
  logic [127:0]       pending_match;
  logic [127:0]       newest;

  always_comb begin
    pending_match = '0;
    for (int j = 0; j < PENDING; j++) begin
      if (from_pending_q[j]) begin
        pending_match = pending_match | pending_word_q[j];
      end
    end
    if (from_add_q && !add_after_write_q) begin
      newest = add_base_q;
    end else if (from_write_q) begin
      newest = write_word_q;
    end else if (from_pending_q != '0) begin
      newest = pending_match;
    end else begin
      newest = ring_rdata[read_key_q[8]];
    end
  end

  // ===============================================================
  // Add stage: saturating sum and the new word
  // ===============================================================

  logic [15:0]  operand;
  logic [16:0]  total;
  logic [15:0]  clamped;
  logic [127:0] base;
  logic [127:0] next_word;

  always_comb begin
    operand = add_use_sum_q ? write_sum_q : add_operand_q;
    total   = {1'b0, operand} + {1'b0, add_weight_q};
    clamped = total[16] ? 16'hFFFF : total[15:0];
    base    = add_after_write_q ? write_word_q : add_base_q;
    for (int k = 0; k < 8; k++) begin
      next_word[16*k +: 16] = (add_field_q == 3'(k)) ? clamped : base[16*k +: 16];
    end
  end

  // ===============================================================
  // Registers
  // ===============================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q  <= 1'b0;
      add_valid_q   <= 1'b0;
      write_valid_q <= 1'b0;
      saturated     <= 1'b0;
    end else begin
      read_valid_q  <= issue;
      add_valid_q   <= read_valid_q;
      write_valid_q <= add_valid_q;
      saturated     <= add_valid_q && total[16];
    end
  end

  always_ff @(posedge clk) begin
    read_key_q        <= head_key;
    read_field_q      <= head.index[2:0];
    read_weight_q     <= head.weight;
    read_issued_q     <= issue_read;

    add_key_q         <= read_key_q;
    add_field_q       <= read_field_q;
    add_weight_q      <= read_weight_q;
    add_base_q        <= newest;
    add_operand_q     <= field_of(newest, read_field_q);
    add_after_write_q <= from_add_q;
    add_use_sum_q     <= from_add_q && (add_field_q == read_field_q);

    write_key_q       <= add_key_q;
    write_word_q      <= next_word;
    write_sum_q       <= clamped;
  end

  // Delayed writes, each retired by a newer sum of its word
  logic               write_to_pending;
  logic [PENDING-1:0] free_pick;
  logic [PENDING-1:0] allocate;
  logic [PENDING-1:0] stay;
  logic [PENDING-1:0] pending_valid_next;
  logic [PENDING-1:0] pending_bank_next;

  assign write_to_pending = write_request && !write_written;
  assign free_pick        = ~pending_valid_q & (pending_valid_q + 1'b1);

  always_comb begin
    for (int j = 0; j < PENDING; j++) begin
      logic retired;
      retired               = pending_written[j] || (add_valid_q && add_key_q == pending_key_q[j]);
      allocate[j]           = write_to_pending && free_pick[j];
      stay[j]               = pending_valid_q[j] && !retired;
      pending_valid_next[j] = allocate[j] || stay[j];
      pending_bank_next[j]  = allocate[j] ? write_key_q[8] : pending_key_q[j][8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= '0;
      pending_any_q   <= '0;
      pending_pick_q  <= '0;
    end else begin
      pending_valid_q <= pending_valid_next;
      for (int b = 0; b < 2; b++) begin
        logic [PENDING-1:0] request;
        request           = pending_valid_next & (b == 1 ? pending_bank_next : ~pending_bank_next);
        pending_any_q[b]  <= request != '0;
        pending_pick_q[b] <= request & (~request + 1'b1);
      end
    end
  end

  // Matches of the event entering the read stage
  always_ff @(posedge clk) begin
    from_add_q   <= hit_read;
    from_write_q <= hit_add;
    for (int j = 0; j < PENDING; j++) begin
      from_pending_q[j] <= (stay[j] && match_pending[j]) || (allocate[j] && match_write);
    end
  end

  // Every free entry takes the write stage's word, so the entries' enables wait for no decision.
  always_ff @(posedge clk) begin
    for (int j = 0; j < PENDING; j++) begin
      if (!pending_valid_q[j]) begin
        pending_key_q[j]  <= write_key_q;
        pending_word_q[j] <= write_word_q;
      end
    end
  end

  assign empty = pipeline_empty;

  // ===============================================================
  // Assertions
  // ===============================================================

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_to_pending |-> (pending_valid_q != '1))
    else $error("delivery pending writes overflow");

  // An event without a read must find its word in flight.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (read_valid_q && !read_issued_q) |-> (from_add_q || from_write_q || from_pending_q != '0))
    else $error("delivery lost the newest sum");

  // At most one delayed write a word
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid_q |-> $onehot0(from_pending_q))
    else $error("delivery holds two delayed writes of one word");

  // The matches made at issue agree with the read stage's neighbours
  for (genvar j = 0; j < PENDING; j++) begin : gen_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      read_valid_q |-> (from_pending_q[j] == (pending_valid_q[j] && pending_key_q[j] == read_key_q)));
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    read_valid_q |-> (from_add_q == (add_valid_q && add_key_q == read_key_q)
                      && from_write_q == (write_valid_q && write_key_q == read_key_q)));

endmodule
