// ---------------------------------------------------------------
// npe_sync.sv : two-flop synchronizer for one bit
// ---------------------------------------------------------------
module npe_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta_q;
  logic sync_q;

  // No reset here, so that nothing but the foreign bit reaches the first stage
  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
