// ---------------------------------------------------------------
// tile_shift_tb.sv : scan shift of the tile netlist's four chains
// ---------------------------------------------------------------
module tile_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int    CHAINS       = 4;
  localparam int    PATTERN_BITS = 256;
  localparam real   HALF_NS      = 5.0;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic               clk;
  logic               event_ready;
  logic               spike_valid;
  logic [9:0]         spike_neuron;
  logic               cfg_rsp_valid;
  logic [31:0]        cfg_rsp_rdata;
  logic               cfg_rsp_error;
  logic [3:0]         cfg_rsp_tag;
  logic               step_ready;
  logic               step_done;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;

  // Shift mode holds scan_en at 1, and the functional inputs rest at 0
  npe_tile dut (
    .clk           (clk),
    .rst_n         (1'b0),
    .event_valid   (1'b0),
    .event_keep    (4'h0),
    .event_data    (128'h0),
    .event_mark    (1'b0),
    .event_ready   (event_ready),
    .spike_valid   (spike_valid),
    .spike_neuron  (spike_neuron),
    .spike_ready   (1'b0),
    .cfg_req_valid (1'b0),
    .cfg_req_write (1'b0),
    .cfg_req_addr  (16'h0),
    .cfg_req_wdata (32'h0),
    .cfg_req_tag   (4'h0),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_tag   (cfg_rsp_tag),
    .step_start    (1'b0),
    .step_slot     (3'h0),
    .step_ready    (step_ready),
    .step_done     (step_done),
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

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    scan_chain_check #(.INDEX(chain), .PATTERN_BITS(PATTERN_BITS)) u_check (
      .clock    (clk),
      .limit    (limit),
      .scan_in  (scan_in[chain]),
      .scan_out (scan_out[chain]),
      .finished (finished[chain]),
      .failed   (failed[chain])
    );
  end

  // The clock leaves X after time 0, so that every register, waiting by then, sees it low before
  // its first edge
  int cycles = 0;

  initial begin
    #1 clk = 1'b0;
    forever #(HALF_NS) clk = ~clk;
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
