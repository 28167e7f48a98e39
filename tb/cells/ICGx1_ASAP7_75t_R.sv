// ---------------------------------------------------------------
// ICGx1_ASAP7_75t_R.sv : behavioural clock gate for simulation
// ---------------------------------------------------------------
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  timeunit 1ns;
  timeprecision 1ps;

  logic enable_latched;

  // The latch uses a non-blocking assignment. Written as always_latch, Verilator lets the
  // gated flops see an enable from the edge that clocks them, which hardware never does.
  always @(CLK or ENA or SE) begin
    if (!CLK) enable_latched <= ENA | SE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
