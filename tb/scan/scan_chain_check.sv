// ---------------------------------------------------------------
// scan_chain_check.sv : drives and checks one scan chain in shift
// ---------------------------------------------------------------
module scan_chain_check #(
  parameter int INDEX        = 0,
  parameter int PATTERN_BITS = 256
) (
  input  logic clock,
  input  int   limit,
  output logic scan_in,
  input  logic scan_out,
  output logic finished,
  output logic failed
);

  timeunit 1ns;
  timeprecision 1ps;

  // Alternating bits in blocks of 16, one bit of each block inverted, the inverted place walking
  // one step a block
  function automatic logic pattern(int bit_index);
    int place = bit_index % 16;
    int block = bit_index / 16;
    return logic'(place % 2) ^ logic'(place == block % 16);
  endfunction

  int   shifts     = 0;
  int   length     = -1;
  int   compared   = 0;
  int   mismatches = 0;
  int   first_miss = -1;
  logic expected;

  initial begin
    scan_in  = pattern(0);
    finished = 1'b0;
    failed   = 1'b0;
  end

  // Each scan flop stores the inverse of its scan input, so a chain of n flops passes the stream
  // inverted n times. The power-up state is X, and the first known bit at scan_out is the first bit
  // shifted in, which gives the length. The falling edge after rising edge k sees the output of k shifts.
  always @(posedge clock) begin
    if (!finished) shifts++;
  end

  always @(negedge clock) begin
    if (!finished && shifts > 0) begin
      if (length < 0 && !$isunknown(scan_out)) begin
        length = shifts;
      end
      if (length >= 0) begin
        expected = pattern(shifts - length) ^ logic'(length % 2);
        if (scan_out !== expected) begin
          mismatches++;
          if (first_miss < 0) first_miss = shifts - length;
        end
        compared++;
        if (compared == PATTERN_BITS) begin
          finished = 1'b1;
          failed   = mismatches != 0;
          report();
        end
      end else if (shifts >= limit) begin
        finished = 1'b1;
        failed   = 1'b1;
        report();
      end
      scan_in = pattern(shifts);
    end
  end

  function automatic void report();
    if (length < 0)
      $display("chain %0d length unknown FAIL no known bit at scan_out after %0d shifts", INDEX, shifts);
    else if (failed)
      $display("chain %0d length %0d FAIL %0d of %0d bits wrong, first at bit %0d", INDEX, length,
               mismatches, PATTERN_BITS, first_miss);
    else
      $display("chain %0d length %0d PASS %0d bits", INDEX, length, PATTERN_BITS);
  endfunction

endmodule
