// ---------------------------------------------------------------
// cluster_shift_tb.sv : scan shift of the cluster's 18 chains
// ---------------------------------------------------------------
module cluster_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS       = 18;
  localparam int  PCLK_CHAIN   = 17;
  localparam int  PATTERN_BITS = 256;
  localparam real HALF_NS      = 5.0;
  localparam real PCLK_LAG_NS  = 2.5;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic              clk;
  logic              pclk;
  logic              ingress_ready;
  logic              egress_valid;
  logic [1:0]        egress_keep;
  logic [63:0]       egress_data;
  logic              step_ack;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Shift mode holds scan_en at 1, and the functional inputs rest at 0
  npe_cluster dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .ingress_valid (1'b0),
    .ingress_keep  (8'h0),
    .ingress_data  (256'h0),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_keep   (egress_keep),
    .egress_data   (egress_data),
    .egress_ready  (1'b0),
    .step_req      (1'b0),
    .step_ack      (step_ack),
    .pclk          (pclk),
    .presetn       (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (16'h0),
    .apb_pwdata    (32'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Chains
  // ------------------------------------------------------------
  int                limit = 20000;
  logic [CHAINS-1:0] finished;
  logic [CHAINS-1:0] failed;

  // Bit 4t + c is chain c of tile t, 16 the spine's clk chain, 17 its pclk chain
  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    scan_chain_check #(.INDEX(chain), .PATTERN_BITS(PATTERN_BITS)) u_check (
      .clock    (chain == PCLK_CHAIN ? pclk : clk),
      .limit    (limit),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .finished (finished[chain]),
      .failed   (failed[chain])
    );
  end

  // Both clocks leave X after time 0, so that every register, waiting by then, sees them low before
  // its first edge
  int cycles = 0;

  initial begin
    #1 clk = 1'b0;
    forever #(HALF_NS) clk = ~clk;
  end

  initial begin
    #1 pclk = 1'b0;
    #(PCLK_LAG_NS);
    forever #(HALF_NS) pclk = ~pclk;
  end

  always @(posedge clk) cycles++;

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  initial begin
    void'($value$plusargs("limit=%d", limit));
    wait (&finished);
    #(HALF_NS);
    $display("shift cycles %0d", cycles);
    if (|failed) begin
      $error("scan shift failed");
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
