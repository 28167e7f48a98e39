// ---------------------------------------------------------------
// cluster_reset_tb.sv : cluster netlist outputs known after reset
// ---------------------------------------------------------------
module cluster_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npe_pkg::*;

  localparam real CLK_HALF_NS  = 0.4165;
  localparam real PCLK_HALF_NS = 2.5;
  localparam int  CORE_RESET   = 48;
  localparam int  APB_RESET    = 8;
  localparam int  APB_RERESET  = 6;
  localparam int  CLEAR_CYCLES = 320;
  localparam int  CLEAR_LEAST  = 256;
  localparam int  APB_WAIT     = 64;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic         clk;
  logic         pclk;
  logic         rst_n         = 1'b0;
  logic         presetn       = 1'b0;
  logic         ingress_valid = 1'b0;
  logic [7:0]   ingress_keep  = '0;
  logic [255:0] ingress_data  = '0;
  logic         ingress_ready;
  logic         egress_valid;
  logic [1:0]   egress_keep;
  logic [63:0]  egress_data;
  logic         egress_ready  = 1'b1;
  logic         step_req      = 1'b0;
  logic         step_ack;
  logic         apb_psel      = 1'b0;
  logic         apb_penable   = 1'b0;
  logic         apb_pwrite    = 1'b0;
  logic [15:0]  apb_paddr     = '0;
  logic [31:0]  apb_pwdata    = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [17:0]  scan_out;

  // In functional mode scan_en and the chain inputs rest at 0
  npe_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ingress_valid (ingress_valid),
    .ingress_keep  (ingress_keep),
    .ingress_data  (ingress_data),
    .ingress_ready (ingress_ready),
    .egress_valid  (egress_valid),
    .egress_keep   (egress_keep),
    .egress_data   (egress_data),
    .egress_ready  (egress_ready),
    .step_req      (step_req),
    .step_ack      (step_ack),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (18'h0),
    .scan_out      (scan_out)
  );

  // Both clocks leave X after time 0, so that every register, waiting by then, sees them low before
  // its first edge
  initial begin
    #1 clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    #1 pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // ------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------
  logic core_checking = 1'b0;
  logic apb_checking  = 1'b0;

  // Control outputs count in every cycle of their clock
  known_check #(.NAME("ingress_ready")) u_ingress_ready (clk,  core_checking, 1'b1, ingress_ready);
  known_check #(.NAME("egress_valid"))  u_egress_valid  (clk,  core_checking, 1'b1, egress_valid);
  known_check #(.NAME("step_ack"))      u_step_ack      (clk,  core_checking, 1'b1, step_ack);
  known_check #(.NAME("apb_pready"))    u_apb_pready    (pclk, apb_checking,  1'b1, apb_pready);
  known_check #(.NAME("apb_pslverr"))   u_apb_pslverr   (pclk, apb_checking,  1'b1, apb_pslverr);

  known_check #(.NAME("egress_keep"), .WIDTH(2),  .KIND("data")) u_egress_keep (clk,  core_checking, 1'b1, egress_keep);
  known_check #(.NAME("egress_data"), .WIDTH(64), .KIND("data")) u_egress_data (clk,  core_checking, 1'b1, egress_data);
  known_check #(.NAME("apb_prdata"),  .WIDTH(32), .KIND("data")) u_apb_prdata  (pclk, apb_checking,  1'b1, apb_prdata);
  known_check #(.NAME("scan_out"),    .WIDTH(18), .KIND("data")) u_scan_out    (clk,  core_checking, 1'b1, scan_out);

  // ------------------------------------------------------------
  // Run
  // ------------------------------------------------------------
  int errors     = 0;
  int run_cycles = 0;
  int ready_at   = -1;
  int released   = 0;

  always @(posedge clk) run_cycles++;

  // First ingress_ready after each core reset, in cycles from its release
  always @(posedge clk) begin
    if (core_checking && rst_n && ready_at < 0 && ingress_ready === 1'b1) ready_at = run_cycles - released;
  end

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic apb_cycles(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic core_release();
    @(negedge clk);
    rst_n         = 1'b1;
    released      = run_cycles;
    ready_at      = -1;
    core_checking = 1'b1;
    core_cycles(CLEAR_CYCLES);
    if (ready_at < 0) begin
      $error("ingress_ready did not rise within %0d cycles of the core reset", CLEAR_CYCLES);
      errors++;
    end else if (ready_at < CLEAR_LEAST) begin
      $error("ingress_ready rose %0d cycles after the core reset, before the rings were cleared", ready_at);
      errors++;
    end else begin
      $display("ingress_ready rose %0d cycles after the core reset", ready_at);
    end
  endtask

  // One read of ID, which must end without error. Bits 7:4 hold the revision, which differs
  // between releases, so they are left out as software leaves them.
  task automatic read_id();
    int waited = 0;
    @(negedge pclk);
    apb_psel  = 1'b1;
    apb_paddr = REG_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < APB_WAIT);
    if (apb_pready !== 1'b1) begin
      $error("no apb_pready for the ID read within %0d pclk cycles", APB_WAIT);
      errors++;
    end else if (apb_pslverr !== 1'b0 || (apb_prdata & 32'hFFFF_FF0F) !== (ID_VALUE | 32'(LANES))) begin
      $error("ID read ended with pslverr %b and data %h", apb_pslverr, apb_prdata);
      errors++;
    end else begin
      $display("ID read ended after %0d pclk cycles with %h", waited, apb_prdata);
    end
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_cycles(4);
  endtask

  initial begin
    // Power-up with both resets, counted from the first rising edge of clk, when both clocks are known.
    // Each side counts from its own release.
    @(posedge clk);
    fork
      begin
        apb_cycles(APB_RESET);
        presetn      = 1'b1;
        apb_checking = 1'b1;
      end
      begin
        core_cycles(CORE_RESET);
        core_release();
      end
    join
    read_id();

    // APB reset alone, with the core running
    @(negedge pclk);
    presetn = 1'b0;
    apb_cycles(APB_RERESET);
    presetn = 1'b1;
    apb_cycles(4);
    read_id();

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    core_cycles(CORE_RESET);
    core_release();
    read_id();
    core_checking = 1'b0;
    apb_checking  = 1'b0;

    u_ingress_ready.report();
    u_egress_valid.report();
    u_step_ack.report();
    u_apb_pready.report();
    u_apb_pslverr.report();
    u_egress_keep.report();
    u_egress_data.report();
    u_apb_prdata.report();
    u_scan_out.report();

    if (!u_ingress_ready.passed() || !u_egress_valid.passed() || !u_step_ack.passed() ||
        !u_apb_pready.passed() || !u_apb_pslverr.passed()) begin
      $error("a control output is unknown after reset");
      errors++;
    end
    $display("run cycles %0d", run_cycles);
    if (errors == 0) $display("FOUR-STATE PASS");
    else             $display("FOUR-STATE FAIL");
    $finish;
  end

endmodule
