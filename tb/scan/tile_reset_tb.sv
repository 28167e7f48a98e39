// ---------------------------------------------------------------
// tile_reset_tb.sv : tile netlist outputs known after reset
// ---------------------------------------------------------------
module tile_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real HALF_NS       = 0.4165;
  localparam int  RESET_CYCLES  = 32;
  localparam int  RERESET       = 16;
  localparam int  CLEAR_CYCLES  = 320;
  localparam int  RESPONSE_WAIT = 64;
  localparam int  STATUS_TAG    = 5;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic         clk;
  logic         rst_n         = 1'b0;
  logic         event_valid   = 1'b0;
  logic [3:0]   event_keep    = '0;
  logic [127:0] event_data    = '0;
  logic         event_mark    = 1'b0;
  logic         event_ready;
  logic         spike_valid;
  logic [9:0]   spike_neuron;
  logic         spike_ready   = 1'b1;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_write = 1'b0;
  logic [15:0]  cfg_req_addr  = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic [3:0]   cfg_req_tag   = '0;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_rdata;
  logic         cfg_rsp_error;
  logic [3:0]   cfg_rsp_tag;
  logic         step_start    = 1'b0;
  logic [2:0]   step_slot     = '0;
  logic         step_ready;
  logic         step_done;
  logic [3:0]   scan_out;

  // In functional mode scan_en and the chain inputs rest at 0
  npe_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .event_valid   (event_valid),
    .event_keep    (event_keep),
    .event_data    (event_data),
    .event_mark    (event_mark),
    .event_ready   (event_ready),
    .spike_valid   (spike_valid),
    .spike_neuron  (spike_neuron),
    .spike_ready   (spike_ready),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_write (cfg_req_write),
    .cfg_req_addr  (cfg_req_addr),
    .cfg_req_wdata (cfg_req_wdata),
    .cfg_req_tag   (cfg_req_tag),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_rdata (cfg_rsp_rdata),
    .cfg_rsp_error (cfg_rsp_error),
    .cfg_rsp_tag   (cfg_rsp_tag),
    .step_start    (step_start),
    .step_slot     (step_slot),
    .step_ready    (step_ready),
    .step_done     (step_done),
    .scan_en       (1'b0),
    .scan_in       (4'h0),
    .scan_out      (scan_out)
  );

  // The clock leaves X after time 0, so that every register, waiting by then, sees it low before
  // its first edge
  initial begin
    #1 clk = 1'b0;
    forever #(HALF_NS) clk = ~clk;
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------
  logic checking = 1'b0;

  // Control outputs count in every cycle, response fields while cfg_rsp_valid is 1
  known_check #(.NAME("event_ready"))   u_event_ready   (clk, checking, 1'b1, event_ready);
  known_check #(.NAME("spike_valid"))   u_spike_valid   (clk, checking, 1'b1, spike_valid);
  known_check #(.NAME("cfg_rsp_valid")) u_cfg_rsp_valid (clk, checking, 1'b1, cfg_rsp_valid);
  known_check #(.NAME("step_ready"))    u_step_ready    (clk, checking, 1'b1, step_ready);
  known_check #(.NAME("step_done"))     u_step_done     (clk, checking, 1'b1, step_done);

  known_check #(.NAME("cfg_rsp_error"), .KIND("qualified"), .QUALIFIER("cfg_rsp_valid"))
    u_cfg_rsp_error (clk, checking, cfg_rsp_valid, cfg_rsp_error);
  known_check #(.NAME("cfg_rsp_tag"), .WIDTH(4), .KIND("qualified"), .QUALIFIER("cfg_rsp_valid"))
    u_cfg_rsp_tag (clk, checking, cfg_rsp_valid, cfg_rsp_tag);

  known_check #(.NAME("cfg_rsp_error"), .WIDTH(1),  .KIND("data")) u_cfg_rsp_error_idle (clk, checking, 1'b1, cfg_rsp_error);
  known_check #(.NAME("cfg_rsp_rdata"), .WIDTH(32), .KIND("data")) u_cfg_rsp_rdata      (clk, checking, 1'b1, cfg_rsp_rdata);
  known_check #(.NAME("spike_neuron"),  .WIDTH(10), .KIND("data")) u_spike_neuron       (clk, checking, 1'b1, spike_neuron);
  known_check #(.NAME("scan_out"),      .WIDTH(4),  .KIND("data")) u_scan_out           (clk, checking, 1'b1, scan_out);

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  int errors     = 0;
  int run_cycles = 0;

  always @(posedge clk) run_cycles++;

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // One read of STATUS, which must be answered without error within the tile's bound
  task automatic read_status();
    int waited = 0;
    cfg_req_valid = 1'b1;
    cfg_req_addr  = 16'h0000;
    cfg_req_tag   = 4'(STATUS_TAG);
    @(negedge clk);
    cfg_req_valid = 1'b0;
    while (cfg_rsp_valid !== 1'b1 && waited < RESPONSE_WAIT) begin
      @(posedge clk);
      waited++;
    end
    if (cfg_rsp_valid !== 1'b1) begin
      $error("no answer to the STATUS read within %0d cycles", RESPONSE_WAIT);
      errors++;
    end else if (cfg_rsp_error !== 1'b0 || cfg_rsp_tag !== 4'(STATUS_TAG) || $isunknown(cfg_rsp_rdata)) begin
      $error("STATUS read answered with error %b, tag %h, data %h", cfg_rsp_error, cfg_rsp_tag, cfg_rsp_rdata);
      errors++;
    end else begin
      $display("STATUS read answered after %0d cycles with %h", waited, cfg_rsp_rdata);
    end
    cycles(4);
  endtask

  initial begin
    // Power-up reset, counted from the first rising edge, with the outputs counted from the first edge
    // after it
    @(posedge clk);
    cycles(RESET_CYCLES);
    rst_n    = 1'b1;
    checking = 1'b1;
    cycles(CLEAR_CYCLES);
    read_status();

    // Core reset alone
    rst_n = 1'b0;
    cycles(RERESET);
    rst_n = 1'b1;
    cycles(CLEAR_CYCLES);
    read_status();
    checking = 1'b0;

    u_event_ready.report();
    u_spike_valid.report();
    u_cfg_rsp_valid.report();
    u_step_ready.report();
    u_step_done.report();
    u_cfg_rsp_error.report();
    u_cfg_rsp_tag.report();
    u_cfg_rsp_error_idle.report();
    u_cfg_rsp_rdata.report();
    u_spike_neuron.report();
    u_scan_out.report();

    if (!u_event_ready.passed() || !u_spike_valid.passed() || !u_cfg_rsp_valid.passed() ||
        !u_step_ready.passed() || !u_step_done.passed() || !u_cfg_rsp_error.passed() ||
        !u_cfg_rsp_tag.passed()) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    $display("run cycles %0d", run_cycles);
    if (errors == 0) $display("FOUR-STATE PASS");
    else             $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
