// ---------------------------------------------------------------
// npe_tile_queue.sv : event queue of one tile with its step marker
// ---------------------------------------------------------------
module npe_tile_queue
  import npe_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Decoded ingress beat
  input  logic [7:0]       write_mask,
  input  logic [7:0][1:0]  write_rank,
  input  logic [2:0]       write_low,
  input  logic [2:0]       write_high,
  input  logic [7:0][29:0] write_events,
  input  logic             write_mark,
  output logic             fits_idle,
  output logic             fits_busy,

  // Beat toward the station
  output logic             beat_valid,
  output logic [3:0]       beat_keep,
  output logic [3:0][29:0] beat_data,
  output logic             beat_mark,
  input  logic             beat_ready
);

  localparam int DEPTH    = TILE_QUEUE_DEPTH;
  localparam int BANKS    = 8;
  localparam int ROWS     = DEPTH / BANKS;
  localparam int PTR_BITS = $clog2(DEPTH);
  localparam int ROW_BITS = $clog2(ROWS);

  // ===============================================================
  // State
  // ===============================================================

  logic [29:0]                entry_q [ROWS][BANKS];
  logic [ROWS-1:0][BANKS-1:0] used_q;
  logic [PTR_BITS-1:0]        write_ptr_q;
  logic [PTR_BITS-1:0]        read_ptr_q;
  logic [PTR_BITS:0]          count_q;
  logic                       mark_valid_q;
  logic [PTR_BITS:0]          mark_ahead_q;
  logic [BANKS-1:0][ROWS-1:0] row_select_q;
  logic [3:0][BANKS-1:0]      slot_select_q;

  // ===============================================================
  // Write side
  // ===============================================================

  // Entry p of the queue sits in bank p mod 8, so the events of one beat
  // land in distinct banks and each bank takes at most one event a cycle.
  // Ranks come within each half beat, and the bank's rank is moved by the
  // count of the low half instead of adding that count to every rank.
  logic [3:0]                 write_count;
  logic [2:0]                 write_bank;
  logic [ROW_BITS-1:0]        write_row;
  logic [2:0]                 bank_rank [BANKS];
  logic [2:0]                 bank_rank_high [BANKS];
  logic [BANKS-1:0]           bank_write;
  logic [ROW_BITS-1:0]        bank_row [BANKS];
  logic [29:0]                bank_data [BANKS];
  logic [ROWS-1:0][BANKS-1:0] written;

  assign write_count = 4'(write_low) + 4'(write_high);
  assign write_bank  = write_ptr_q[2:0];
  assign write_row   = write_ptr_q[PTR_BITS-1:3];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rank[b]      = 3'(b) - write_bank;
      bank_rank_high[b] = bank_rank[b] - write_low;
      bank_write[b]     = {1'b0, bank_rank[b]} < write_count;
      bank_row[b]       = (3'(b) >= write_bank) ? write_row : write_row + 1'b1;
      bank_data[b]      = '0;
      for (int k = 0; k < 4; k++) begin
        if (write_mask[k] && {1'b0, write_rank[k]} == bank_rank[b]) begin
          bank_data[b] = bank_data[b] | write_events[k];
        end
        if (write_mask[k+4] && {1'b0, write_rank[k+4]} == bank_rank_high[b]) begin
          bank_data[b] = bank_data[b] | write_events[k+4];
        end
      end
      for (int r = 0; r < ROWS; r++) begin
        written[r][b] = bank_write[b] && bank_row[b] == ROW_BITS'(r);
      end
    end
  end

  // Every unused entry of a bank takes the bank's data. The entry that is
  // due gets its event, the others are written again before they are
  // used, and so the enable comes from a register instead of the decode.
  always_ff @(posedge clk) begin
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (!used_q[r][b]) begin
          entry_q[r][b] <= bank_data[b];
        end
      end
    end
  end

  // ===============================================================
  // Read side
  // ===============================================================

  // Bank reads, then rotation into beat order, both by one-hot selects
  // held in registers
  logic [29:0] bank_read [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_read[b] = '0;
      for (int r = 0; r < ROWS; r++) begin
        if (row_select_q[b][r]) begin
          bank_read[b] = bank_read[b] | entry_q[r][b];
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      beat_data[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (slot_select_q[j][b]) begin
          beat_data[j] = beat_data[j] | bank_read[b];
        end
      end
    end
  end

  // Beat size, cut in front of the marker
  logic       full;
  logic       cut;
  logic [2:0] take;

  assign full = count_q >= (PTR_BITS+1)'(4);
  assign cut  = mark_valid_q && mark_ahead_q != '0 && mark_ahead_q < (full ? (PTR_BITS+1)'(4) : count_q);

  always_comb begin
    if (cut) begin
      take = mark_ahead_q[2:0];
    end else if (full) begin
      take = 3'd4;
    end else begin
      take = count_q[2:0];
    end
  end

  assign beat_mark  = mark_valid_q && mark_ahead_q == '0;
  assign beat_valid = take != 3'd0 || beat_mark;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      beat_keep[j] = 3'(j) < take;
    end
  end

  // Entries that the beat leaves
  logic [ROWS-1:0][BANKS-1:0] leaving;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      for (int b = 0; b < BANKS; b++) begin
        leaving[r][b] = 1'b0;
        for (int j = 0; j < 4; j++) begin
          if (3'(j) < take && slot_select_q[j][b] && row_select_q[b][r]) begin
            leaving[r][b] = 1'b1;
          end
        end
      end
    end
  end

  // Selects for the pointer behind this beat
  logic [PTR_BITS-1:0]        read_next;
  logic [2:0]                 read_low;
  logic [ROW_BITS-1:0]        read_row;
  logic [BANKS-1:0][ROWS-1:0] row_select_next;
  logic [3:0][BANKS-1:0]      slot_select_next;

  assign read_next = read_ptr_q + PTR_BITS'(take);
  assign read_low  = read_next[2:0];
  assign read_row  = read_next[PTR_BITS-1:3];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (3'(b) >= read_low) begin
          row_select_next[b][r] = read_row == ROW_BITS'(r);
        end else begin
          row_select_next[b][r] = read_row + 1'b1 == ROW_BITS'(r);
        end
      end
    end
    for (int j = 0; j < 4; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        slot_select_next[j][b] = read_low + 3'(j) == 3'(b);
      end
    end
  end

  // ===============================================================
  // Pointers, count and marker
  // ===============================================================

  // The count that a beat leaves is formed for each beat size at once,
  // and the station's ready, which comes from across the spine, selects
  // last. Without a beat, take is zero and both choices agree.
  logic [PTR_BITS:0] count_taken;
  logic [PTR_BITS:0] count_next;

  always_comb begin
    if (!beat_ready) begin
      count_taken = count_q;
    end else if (cut) begin
      count_taken = count_q - mark_ahead_q;
    end else if (full) begin
      count_taken = count_q - (PTR_BITS+1)'(4);
    end else begin
      count_taken = '0;
    end
  end

  assign count_next = count_taken + (PTR_BITS+1)'(write_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        row_select_q[b] <= ROWS'(1);
      end
      for (int j = 0; j < 4; j++) begin
        slot_select_q[j] <= BANKS'(1) << j;
      end
    end else if (beat_ready) begin
      row_select_q  <= row_select_next;
      slot_select_q <= slot_select_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      read_ptr_q   <= '0;
      count_q      <= '0;
      used_q       <= '0;
      mark_valid_q <= 1'b0;
      mark_ahead_q <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + PTR_BITS'(write_count);
      count_q     <= count_next;
      used_q      <= (beat_ready ? used_q & ~leaving : used_q) | written;
      if (beat_ready) begin
        read_ptr_q <= read_next;
      end
      if (write_mark) begin
        mark_valid_q <= 1'b1;
        mark_ahead_q <= count_taken;
      end else if (beat_ready && beat_mark) begin
        mark_valid_q <= 1'b0;
      end else if (beat_ready && mark_valid_q) begin
        mark_ahead_q <= mark_ahead_q - (PTR_BITS+1)'(take);
      end
    end
  end

  // ===============================================================
  // Room for the beats in flight
  // ===============================================================

  // The beat in decode and the beats behind it, against the room that
  // the count register alone gives
  logic [PTR_BITS:0] room_idle;
  logic [PTR_BITS:0] room_busy;

  assign room_idle = (PTR_BITS+1)'(DEPTH - 8) - count_q;
  assign room_busy = (PTR_BITS+1)'(DEPTH - 16) - count_q;
  assign fits_idle = count_q <= (PTR_BITS+1)'(DEPTH - 8) && (PTR_BITS+1)'(write_count) <= room_idle;
  assign fits_busy = count_q <= (PTR_BITS+1)'(DEPTH - 16) && (PTR_BITS+1)'(write_count) <= room_busy;

  // ===============================================================
  // Assertions
  // ===============================================================

  // Queue never overflows
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    count_next <= (PTR_BITS+1)'(DEPTH));

  // Used entries match the count
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(used_q) == int'(count_q));

  // Ranks and count of the beat agree with its mask
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $countones(write_mask) == int'(write_count));

  // One marker at a time
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    write_mark |-> !mark_valid_q);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    mark_valid_q |-> mark_ahead_q <= count_q);

  // An empty queue offers the events of a beat at the next edge
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (write_count != 4'd0 && count_q == '0 && !mark_valid_q) |=> (beat_valid && beat_keep[0]));

endmodule
