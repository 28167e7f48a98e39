// ---------------------------------------------------------------
// npe_cluster_tb.sv : self-checking testbench of the cluster
// ---------------------------------------------------------------
module npe_cluster_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import npe_pkg::*;
  import npe_model::*;

  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------
  localparam real PCLK_HALF_NS   = 2.5;
  localparam int  STEP_TIMEOUT   = 12000;
  localparam int  BEAT_TIMEOUT   = 4000;
  localparam int  APB_TIMEOUT    = 4000;
  localparam int  RESET_CYCLES   = 16;
  localparam int  RESET_SETTLE   = 8;
  localparam int  CLEAR_SLACK    = 64;
  localparam int  WORKLOAD_STEPS = 5;
  localparam int  RUN_CYCLES     = 60000;
  localparam int  DROPS_SAMPLES  = 150;

  // Neurons a tile holds. Below LANES = 4 the lanes run out of index slots before the
  // event format runs out of neuron numbers, and the rest are dropped.
  localparam int  TILE_USED      = LANE_SLOTS * LANES < TILE_NEURONS ? LANE_SLOTS * LANES : TILE_NEURONS;

  typedef enum int {BAR_IDLE, BAR_BUSY, BAR_ACKED} barrier_t;
  typedef enum int {CORE_DOWN, CORE_CLEARING, CORE_UP} core_t;

  // ------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------
  logic         clk           = 1'b0;
  logic         pclk          = 1'b0;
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
  logic         scan_en       = 1'b0;
  logic [17:0]  scan_in       = '0;
  logic [17:0]  scan_out;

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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------
  npe_cluster_model model;
  string            test_name;
  int unsigned      seed      = 1;
  int unsigned      rev       = 2;
  real              period_ns = 0.833;
  int               errors    = 0;
  int               apb_count = 0;

  // ------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------
  // verilator lint_off ZERODLY
  initial begin : core_clock
    realtime high_time, low_time;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.833;
    high_time = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_time  = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // The APB clock starts at a seed-dependent phase so that runs differ in crossing alignment.
  initial begin : apb_clock
    int unsigned phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    #(real'(phase_seed % 1000) / 1000.0 * 2.0 * PCLK_HALF_NS + 0.1);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end
  // verilator lint_on ZERODLY

  // ------------------------------------------------------------
  // Reporting
  // ------------------------------------------------------------
  int unsigned cycle = 0;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic string spike_text(logic [31:0] word);
    return $sformatf("%h (step %0d cluster %0d tile %0d neuron %0d)", word,
                     word[SP_STEP_LSB +: 16], word[SP_CLUSTER_LSB +: 4], word[SP_TILE_LSB +: 2],
                     word[SP_NEURON_LSB +: 10]);
  endfunction

  // ------------------------------------------------------------
  // Port monitor and checker (clk)
  // ------------------------------------------------------------
  core_t           core              = CORE_DOWN;
  int unsigned     reset_fall_edge   = 0;
  int unsigned     reset_rise_edge   = 0;
  bit              clear_overdue     = 0;
  barrier_t        barrier           = BAR_IDLE;
  bit              armed             = 0;
  bit              ctrl_run          = 0;
  bit              step_stamped      = 0;
  int unsigned     req_edge          = 0;
  int unsigned     req_low_edge      = 0;
  bit              req_low_seen      = 0;
  bit              ack_q             = 0;
  bit              egress_hold       = 0;
  logic [63:0]     egress_data_q     = '0;
  logic [1:0]      egress_keep_q     = '0;
  bit              spike_seen [logic [31:0]];
  int unsigned     spike_edge [logic [31:0]];
  int unsigned     last_spike_edge   = 0;
  int unsigned     req_edges [$];
  int unsigned     ack_edges [$];
  longint unsigned events_total      = 0;
  longint unsigned events_at_req [$];
  longint unsigned events_at_ack [$];
  int unsigned     ingress_stalls    = 0;
  int unsigned     ingress_idles     = 0;
  int unsigned     beats_accepted    = 0;
  longint unsigned spikes_taken      = 0;
  event            beat_taken;
  int unsigned     present_edge      = 0;
  int              beat_wait         = 0;
  bit              tile_busy [TILES] = '{default: 0};

  function automatic void enter_core_reset();
    model.core_reset();
    barrier      = BAR_IDLE;
    armed        = 0;
    ctrl_run     = 0;
    step_stamped = 0;
    for (int tile = 0; tile < TILES; tile++) tile_busy[tile] = 0;
  endfunction

  function automatic void check_spike(logic [31:0] word);
    bit open_window;
    bit settling;
    settling    = core == CORE_DOWN && cycle <= reset_fall_edge + RESET_SETTLE;
    open_window = (barrier == BAR_BUSY && step_stamped) || settling;

    // Until the reset reaches the egress, its registers still hold what they held before, which is
    // arbitrary after power-up. Only spikes of the step in flight are counted then.
    if (settling && !(spike_seen.exists(word) && !$isunknown(word)))
      return;
    if ($isunknown(word))
      fail($sformatf("spike word %h has unknown bits", word));
    else if (!open_window)
      fail($sformatf("spike %s outside a step", spike_text(word)));
    else if (!spike_seen.exists(word))
      fail($sformatf("unexpected spike %s", spike_text(word)));
    else if (spike_seen[word])
      fail($sformatf("duplicate spike %s", spike_text(word)));
    else begin
      spike_seen[word] = 1;
      spike_edge[word] = cycle;
      last_spike_edge  = cycle;
    end
  endfunction

  function automatic void check_step_spikes();
    int missing;
    missing = 0;
    foreach (spike_seen[word]) begin
      if (spike_seen[word]) continue;
      if (missing < 8) $display("  missing spike %s", spike_text(word));
      missing++;
    end
    if (missing != 0)
      fail($sformatf("step_ack of step %0d with %0d of %0d spikes missing", model.step, missing,
                     spike_seen.num()));
  endfunction

  always @(posedge clk) begin : monitor
    logic [31:0]     spikes [$];
    longint unsigned events_before;

    cycle++;
    events_before = events_total;

    // core reset and ring clearing
    if (rst_n !== 1'b1 && core != CORE_DOWN) begin
      core            = CORE_DOWN;
      reset_fall_edge = cycle;
      enter_core_reset();
    end else if (rst_n === 1'b1 && core == CORE_DOWN) begin
      core            = CORE_CLEARING;
      reset_rise_edge = cycle;
      clear_overdue   = 0;
    end else if (core == CORE_CLEARING && ingress_ready === 1'b1) begin
      if (cycle < reset_rise_edge + CLEAR_CYCLES)
        fail($sformatf("ingress_ready %0d cycles after the core reset, before the rings are clear",
                       cycle - reset_rise_edge));
      core = CORE_UP;
    end
    if (core == CORE_CLEARING && !clear_overdue
        && cycle > reset_rise_edge + CLEAR_CYCLES + CLEAR_SLACK) begin
      clear_overdue = 1;
      fail("ingress_ready still low long after the ring clearing time");
    end
    if (core != CORE_UP && cycle > reset_fall_edge + RESET_SETTLE) begin
      if (ingress_ready !== 1'b0) fail("ingress_ready not low during core reset or clearing");
      if (step_ack !== 1'b0)      fail("step_ack not low during core reset or clearing");
      if (egress_valid !== 1'b0)  fail("egress_valid not low during core reset or clearing");
    end
    if (core == CORE_UP && $isunknown({ingress_ready, egress_valid, step_ack}))
      fail("unknown value on ingress_ready, egress_valid or step_ack");

    // barrier request and stamping edge
    if (core == CORE_UP && barrier == BAR_IDLE && armed && step_req === 1'b1) begin
      barrier      = BAR_BUSY;
      req_edge     = cycle;
      step_stamped = 0;
      spike_seen.delete();
      spike_edge.delete();
      req_edges.push_back(cycle);
      events_at_req.push_back(events_before);
    end
    if (barrier == BAR_BUSY && !step_stamped && cycle == req_edge + STEP_REQ_TO_STAMP) begin
      spikes.delete();
      model.advance_step(spikes);
      foreach (spikes[i]) spike_seen[spikes[i]] = 0;
      step_stamped = 1;
    end

    // ingress
    if (ingress_valid === 1'b1 && ingress_ready !== 1'b1) ingress_stalls++;
    if (ingress_valid !== 1'b1) ingress_idles++;
    if (ingress_valid === 1'b1 && ingress_ready === 1'b1) begin
      if (core == CORE_UP) model.accept_beat(ingress_keep, ingress_data);
      events_total += $countones(ingress_keep);
      beat_wait    = cycle - present_edge;
      beats_accepted++;
      -> beat_taken;
    end

    // egress
    if (egress_hold && core == CORE_UP
        && (egress_valid !== 1'b1 || egress_data !== egress_data_q || egress_keep !== egress_keep_q))
      fail("egress beat withdrawn or changed before it moved");
    if (egress_valid === 1'b1 && egress_ready === 1'b1) begin
      if ($isunknown(egress_keep)) fail("egress_keep unknown on a valid beat");
      for (int k = 0; k < 2; k++)
        if (egress_keep[k] === 1'b1) begin
          check_spike(egress_data[32*k +: 32]);
          spikes_taken++;
        end
    end
    egress_hold   = core == CORE_UP && egress_valid === 1'b1 && egress_ready !== 1'b1;
    egress_data_q = egress_data;
    egress_keep_q = egress_keep;

    // step_ack
    if (step_ack === 1'b1 && !ack_q && core == CORE_UP) begin
      if (barrier != BAR_BUSY || !step_stamped) begin
        fail("step_ack without a step in progress");
      end else begin
        check_step_spikes();
        $display("step %0d: %0d spikes, step_ack %0d cycles after step_req", model.step,
                 spike_seen.num(), cycle - req_edge);
        barrier      = BAR_ACKED;
        req_low_seen = 0;
        ack_edges.push_back(cycle);
        events_at_ack.push_back(events_before);
      end
    end
    if (barrier == BAR_ACKED && step_req === 1'b0 && !req_low_seen) begin
      req_low_seen = 1;
      req_low_edge = cycle;
    end
    if (barrier == BAR_ACKED && step_ack === 1'b1 && req_low_seen && cycle == req_low_edge + 3)
      fail("step_ack still high three edges after step_req was sampled low");
    if (step_ack !== 1'b1 && ack_q && barrier == BAR_ACKED) begin
      if (!req_low_seen) fail("step_ack dropped while step_req was high");
      barrier = BAR_IDLE;
    end
    ack_q = step_ack === 1'b1;

    // arming
    if (core == CORE_UP && ctrl_run && step_req === 1'b0) armed = 1;
  end

  // ------------------------------------------------------------
  // Ports in core reset (clk)
  // ------------------------------------------------------------
  // rst_n reaches the units' flops through two synchronizer flops and each unit's own register, so
  // from the fourth edge after it falls no port may take or offer a transfer. At power-up rst_n is
  // low from time 0, and the edges are counted from there, whatever the registers hold.
  localparam int RESET_PORT_EDGE = 4;

  int unsigned reset_low_edges = 0;

  always @(posedge clk) begin : reset_port_check
    if (rst_n !== 1'b1) reset_low_edges++;
    else                reset_low_edges = 0;
    if (reset_low_edges >= RESET_PORT_EDGE) begin
      if (ingress_ready !== 1'b0)
        fail($sformatf("ingress_ready %b at edge +%0d of the core reset%s", ingress_ready,
                       reset_low_edges, ingress_valid === 1'b1 ? ", beat accepted" : ""));
      if (egress_valid !== 1'b0)
        fail($sformatf("egress_valid %b at edge +%0d of the core reset", egress_valid,
                       reset_low_edges));
      if (step_ack !== 1'b0)
        fail($sformatf("step_ack %b at edge +%0d of the core reset", step_ack, reset_low_edges));
    end
  end

  // ------------------------------------------------------------
  // APB monitor (pclk)
  // ------------------------------------------------------------
  int unsigned preset_low_edges = 0;
  int unsigned apb_completions  = 0;
  int unsigned apb_aborts       = 0;
  int unsigned apb_wait_edges   = 0;
  int unsigned apb_last_waits   = 0;
  int unsigned apb_setups       = 0;
  int unsigned apb_joined       = 0;
  int unsigned apb_strays       = 0;
  int unsigned apb_dropped      = 0;
  bit          apb_known        = 0;
  bit          apb_ended_q      = 0;
  event        apb_done;
  logic [31:0] apb_rdata_q      = '0;
  logic        apb_error_q      = 1'b0;

  always @(posedge pclk) begin : apb_monitor
    bit ended;
    ended = 0;
    if (presetn !== 1'b1) preset_low_edges++;
    else                  preset_low_edges = 0;
    // two synchronizer edges and the register's own edge before pready must be low
    if (preset_low_edges > 3 && apb_pready !== 1'b0) fail("apb_pready not low during APB reset");
    if (preset_low_edges > 3) apb_known = 1;

    // Completions are judged only once an APB reset of the full length has reached the slave, and
    // not while presetn is low, since pready may stay high for three edges after it falls.
    if (apb_known && presetn === 1'b1) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      else if (apb_pready === 1'b1 && apb_psel === 1'b1 && apb_penable !== 1'b1)
        fail($sformatf("apb_pready in the setup phase of an access to %h", apb_paddr));
      else if (apb_pready === 1'b1 && apb_psel !== 1'b1)
        fail("apb_pready while apb_psel is low");
    end

    // setup phases, and those that follow a completion with psel held high
    if (apb_psel === 1'b1 && apb_penable !== 1'b1) begin
      apb_setups++;
      if (apb_ended_q) apb_joined++;
    end

    if (apb_psel === 1'b1 && apb_penable === 1'b1) begin
      if (presetn !== 1'b1) begin
        apb_aborts++;
        -> apb_done;
      end else if (apb_pready === 1'b1) begin
        apb_rdata_q = apb_prdata;
        apb_error_q = apb_pslverr;
        apb_completions++;
        apb_last_waits = apb_wait_edges;
        apb_wait_edges = 0;
        ended          = 1;
        -> apb_done;
      end else begin
        apb_wait_edges++;
        if (apb_wait_edges == APB_TIMEOUT) begin
          fail($sformatf("APB access to %h never completed", apb_paddr));
          apb_aborts++;
          -> apb_done;
        end
      end
    end
    apb_ended_q = ended;
  end

  // ------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------
  always @(posedge clk) begin : watchdog
    if (cycle == RUN_CYCLES) begin
      fail($sformatf("watchdog: run %s exceeded %0d cycles", test_name, RUN_CYCLES));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------
  // APB driver
  // ------------------------------------------------------------
  // Every bench drive happens on a falling edge and every sample on a rising one.
  bit apb_release = 0;

  always @(negedge pclk) begin : apb_idle_driver
    if (apb_release) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_release = 0;
    end
  end

  // Drives one transfer and holds it until the monitor sees it end, then lets the bus go idle at
  // the next falling edge. With setup clear the access phase comes without a setup phase. Returns
  // with completed clear when presetn fell during the access.
  task automatic apb_drive(input bit setup, input bit write, input logic [15:0] addr,
                           input logic [31:0] wdata, output bit completed);
    int unsigned completions;
    apb_release = 0;
    completions = apb_completions;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = !setup;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    if (setup) begin
      @(negedge pclk);
      apb_penable = 1'b1;
    end
    apb_wait_edges = 0;
    @(apb_done);
    completed   = apb_completions != completions;
    apb_release = 1;
  endtask

  // Returns with aborted set when presetn falls during the access.
  task automatic apb_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output bit aborted);
    bit completed;
    rdata = 'x;
    error = 'x;
    apb_drive(1, write, addr, wdata, completed);
    aborted = !completed;
    if (completed) begin
      rdata = apb_rdata_q;
      error = apb_error_q;
    end
    apb_count++;
  endtask

  // An access phase with no setup phase before it, held until pready. It must be refused after one
  // wait state.
  task automatic apb_stray(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
    bit completed;
    apb_drive(0, write, addr, wdata, completed);
    apb_strays++;
    if (completed && (apb_error_q !== 1'b1 || apb_last_waits != 1))
      fail($sformatf("%s %h without a setup phase: apb_pslverr %b after %0d wait states",
                     write ? "write" : "read", addr, apb_error_q, apb_last_waits));
  endtask

  // Sets up a transfer and drops psel after the given access cycles, returning on the falling edge
  // of the drop. A transfer whose pready comes first is completed instead, and counts as a
  // transfer. The bus turns into a STEP write at the drop, since a master that has let psel go
  // no longer holds the request.
  task automatic apb_drop(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          input int cycles, output bit completed);
    apb_release = 0;
    completed   = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    for (int k = 0; k <= cycles; k++) begin
      @(negedge pclk);
      if (k > 0 && apb_pready === 1'b1) begin
        completed = 1;
        break;
      end
      if (k == cycles) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b1;
        apb_paddr   = REG_STEP;
        apb_pwdata  = 32'h0000_0BAD;
      end else begin
        if (k == 0) apb_wait_edges = 0;
        apb_penable = 1'b1;
      end
    end
    if (completed) begin
      @(apb_done);
      apb_release = 1;
      apb_count++;
    end else begin
      apb_dropped++;
    end
  endtask

  function automatic void check_outcome(string what, outcome_t expected, logic error);
    if ($isunknown(error))
      fail($sformatf("%s: apb_pslverr unknown", what));
    else if (expected == OUTCOME_OK && error)
      fail($sformatf("%s: apb_pslverr, expected success", what));
    else if (expected == OUTCOME_ERROR && !error)
      fail($sformatf("%s: success, expected apb_pslverr", what));
  endfunction

  function automatic logic [3:0] status_bits();
    return {barrier == BAR_ACKED, barrier == BAR_BUSY, armed, core == CORE_CLEARING};
  endfunction

  task automatic apb_write_check(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    outcome_t    outcome;
    apb_access(1, addr, data, rdata, error, aborted);
    if (aborted) return;
    outcome = model.apb_write(addr, data, barrier != BAR_IDLE, tile_busy);
    check_outcome($sformatf("write %h of %h", addr, data), outcome, error);
    if (addr == REG_CTRL && outcome == OUTCOME_OK) begin
      ctrl_run = data[0];
      if (!data[0]) armed = 0;
    end
  endtask

  task automatic apb_read_check(input logic [15:0] addr, output logic [31:0] data);
    logic [31:0] expected, mask, window;
    logic        error;
    bit          aborted;
    outcome_t    outcome;
    window = model.win_addr;
    apb_access(0, addr, 32'h0, data, error, aborted);
    if (aborted) return;
    outcome = model.apb_read(addr, status_bits(), tile_busy, expected, mask);
    check_outcome($sformatf("read %h (window %h)", addr, window), outcome, error);
    if (outcome == OUTCOME_OK && error === 1'b0 && ((data ^ expected) & mask) !== 32'h0)
      fail($sformatf("read %h (window %h): %h, expected %h (mask %h)", addr, window, data,
                     expected, mask));
  endtask

  // ------------------------------------------------------------
  // Window access
  // ------------------------------------------------------------
  task automatic window_point(int tile, bit broadcast, logic [15:0] addr);
    logic [31:0] value;
    value = {13'h0, broadcast, 2'(tile), addr};
    if (model.win_addr !== value) apb_write_check(REG_WIN_ADDR, value);
  endtask

  task automatic tile_write(int tile, logic [15:0] addr, logic [31:0] data);
    window_point(tile, 0, addr);
    apb_write_check(REG_WIN_DATA, data);
  endtask

  task automatic broadcast_write(logic [15:0] addr, logic [31:0] data);
    window_point(0, 1, addr);
    apb_write_check(REG_WIN_DATA, data);
  endtask

  task automatic tile_read(int tile, logic [15:0] addr, output logic [31:0] data);
    window_point(tile, 0, addr);
    apb_read_check(REG_WIN_DATA, data);
  endtask

  // Raw window read for values the model does not predict.
  task automatic tile_peek(int tile, logic [15:0] addr, output logic [31:0] data,
                           output logic error);
    bit aborted;
    window_point(tile, 0, addr);
    apb_access(0, REG_WIN_DATA, 32'h0, data, error, aborted);
    model.win_addr[15:0] = model.win_addr[15:0] + 1;
  endtask

  function automatic logic [15:0] state_addr(int neuron, int half);
    return TREG_STATE + 16'(16'h200 * lane_of(neuron) + 2 * index_of(neuron) + half);
  endfunction

  function automatic logic [15:0] ring_addr(int neuron, int receptor, int slot);
    int index;
    index = index_of(neuron);
    return TREG_RING + 16'(16'h800 * lane_of(neuron) + 16'h400 * ring_bank(index)
                           + 4 * ring_word(index, receptor, slot) + (index & 7) / 2);
  endfunction

  task automatic state_write(int tile, int neuron, logic [63:0] word);
    tile_write(tile, state_addr(neuron, 0), word[31:0]);
    tile_write(tile, state_addr(neuron, 1), word[63:32]);
  endtask

  task automatic broadcast_state_write(int neuron, logic [63:0] word);
    broadcast_write(state_addr(neuron, 0), word[31:0]);
    broadcast_write(state_addr(neuron, 1), word[63:32]);
  endtask

  task automatic state_check(int tile, int neuron);
    logic [31:0] data;
    tile_read(tile, state_addr(neuron, 0), data);
    tile_read(tile, state_addr(neuron, 1), data);
  endtask

  // Reads the quarter of the ring word that holds the neuron's field.
  task automatic ring_check(int tile, int neuron, int receptor, int slot);
    logic [31:0] data;
    tile_read(tile, ring_addr(neuron, receptor, slot), data);
  endtask

  task automatic ring_word_check(int tile, int neuron, int receptor, int slot);
    logic [31:0] data;
    logic [15:0] base;
    base = ring_addr(neuron, receptor, slot) & 16'hFFFC;
    for (int quarter = 0; quarter < 4; quarter++) tile_read(tile, base + 16'(quarter), data);
  endtask

  task automatic counters_check(int tile);
    logic [31:0] data;
    tile_read(tile, TREG_RING_SAT, data);
    tile_read(tile, TREG_COND_SAT, data);
    tile_read(tile, UPDATE_CYCLES_ADDR, data);
  endtask

  task automatic spine_check();
    logic [31:0] data;
    apb_read_check(REG_CTRL, data);
    apb_read_check(REG_STEP, data);
    apb_read_check(REG_DROPS, data);
  endtask

  // ------------------------------------------------------------
  // Configuration content
  // ------------------------------------------------------------
  function automatic longint millivolts(real value);
    return longint'($rtoi(value * 256.0 + (value < 0.0 ? -0.5 : 0.5)));
  endfunction

  function automatic int unit_q16(real value);
    int result;
    result = $rtoi(value * 65536.0 + 0.5);
    return result > 32'hFFFF ? 32'hFFFF : result;
  endfunction

  function automatic pop_params_t make_params(real prop_e, real prop_i, int g_leak, real e_leak,
                                              real e_exc, real e_inh, real v_thresh,
                                              real v_reset, int t_refr, int k_x, int k_v);
    pop_params_t params;
    params.prop_e   = 16'(unit_q16(prop_e));
    params.prop_i   = 16'(unit_q16(prop_i));
    params.g_leak   = 18'(g_leak);
    params.e_leak   = 18'(millivolts(e_leak));
    params.e_exc    = 18'(millivolts(e_exc));
    params.e_inh    = 18'(millivolts(e_inh));
    params.v_thresh = 18'(millivolts(v_thresh));
    params.v_reset  = 18'(millivolts(v_reset));
    params.t_refr   = 8'(t_refr);
    params.k_x      = 16'(k_x);
    params.k_v      = 16'(k_v);
    return params;
  endfunction

  // Population 3 in its extreme form drives every clamp of the update.
  function automatic pop_params_t pop_set(int pop, bit extreme);
    pop_params_t params;
    case (pop)
      0       : params = make_params(0.905, 0.951, 1000, -65.0, 0.0, -80.0, -50.0, -65.0, 4, 1678, 13422);
      1       : params = make_params(0.800, 0.900, 2000, -64.0, 0.0, -75.0, -52.0, -60.0, 2, 1678, 13422);
      2       : params = make_params(0.950, 0.970, 500, -70.0, 10.0, -80.0, -48.0, -70.0, 8, 839, 6711);
      default : params = make_params(0.700, 0.850, 4000, -60.0, 0.0, -90.0, -50.0, -55.0, 1, 3355, 26843);
    endcase
    if (pop == 3 && extreme) begin
      params.prop_e   = 16'hFFFF;
      params.prop_i   = 16'h0000;
      params.g_leak   = 18'h3FFFF;
      params.e_leak   = 18'h20000;
      params.e_exc    = 18'h1FFFF;
      params.e_inh    = 18'h20000;
      params.v_thresh = 18'h1FFFF;
      params.v_reset  = 18'h20000;
      params.t_refr   = 8'hFF;
      params.k_x      = 16'hFFFF;
      params.k_v      = 16'hFFFF;
    end
    return params;
  endfunction

  function automatic logic [63:0] rest_state(int pop);
    pop_params_t params;
    params = pop_set(pop, 0);
    return make_state(sext18(params.e_leak), 0, 0, 0, pop);
  endfunction

  function automatic int phi_sample(int j);
    real x;
    if (j == 0) return 32768;
    x = real'(j) / 8.0;
    return $rtoi(32768.0 * (1.0 - $exp(-x)) / x + 0.5);
  endfunction

  function automatic logic [31:0] table_entry(int j);
    int phi, next;
    phi  = phi_sample(j);
    next = phi_sample(j + 1);
    return {4'h0, 12'(phi - next), 16'(phi)};
  endfunction

  task automatic load_table();
    for (int j = 0; j < 64; j++) broadcast_write(TREG_TABLE_ALL + 16'(j), table_entry(j));
  endtask

  task automatic load_params(bit extreme);
    for (int pop = 0; pop < 4; pop++)
      for (int k = 0; k < PARAMS_PER_POP; k++)
        broadcast_write(TREG_PARAMS + 16'(16 * pop + k), param_word(pop_set(pop, extreme), k));
  endtask

  task automatic fill_tile(int tile, logic [63:0] word);
    tile_write(tile, TREG_FILL_LO, word[31:0]);
    tile_write(tile, TREG_FILL_HI, word[63:32]);
    tile_write(tile, TREG_COMMAND, 32'h1);
    tile_busy[tile] = 1;
  endtask

  task automatic fill_all(logic [63:0] word);
    broadcast_write(TREG_FILL_LO, word[31:0]);
    broadcast_write(TREG_FILL_HI, word[63:32]);
    broadcast_write(TREG_COMMAND, 32'h1);
    for (int tile = 0; tile < TILES; tile++) tile_busy[tile] = 1;
  endtask

  task automatic wait_fill();
    logic [31:0] data;
    logic        error;
    int          polls;
    for (int tile = 0; tile < TILES; tile++) begin
      polls = 0;
      while (tile_busy[tile]) begin
        tile_peek(tile, TREG_STATUS, data, error);
        if (error !== 1'b0) fail($sformatf("tile %0d STATUS read refused", tile));
        if (data[1] === 1'b0) tile_busy[tile] = 0;
        polls++;
        if (polls > 200) begin
          fail($sformatf("tile %0d still busy long after FILL", tile));
          tile_busy[tile] = 0;
        end
      end
    end
  endtask

  // Table, parameters, one population a tile and RUN.
  task automatic standard_setup(logic [3:0] cluster_id, bit extreme);
    load_table();
    load_params(extreme);
    for (int tile = 0; tile < TILES; tile++) fill_tile(tile, rest_state(tile));
    wait_fill();
    apb_write_check(REG_CTRL, {24'h0, cluster_id, 4'h1});
  endtask

  // Population 0 alone at rest and RUN. With population 0's k_x a neuron whose G stays below 2,500
  // reads table entry 0 alone, so a run that keeps every neuron there loads only that entry.
  task automatic light_setup(logic [3:0] cluster_id);
    broadcast_write(TREG_TABLE_ALL, table_entry(0));
    for (int k = 0; k < PARAMS_PER_POP; k++)
      broadcast_write(TREG_PARAMS + 16'(k), param_word(pop_set(0, 0), k));
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, {24'h0, cluster_id, 4'h1});
  endtask

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  task automatic wait_core_ready();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          tries;
    tries = 0;
    forever begin
      apb_access(0, REG_ID, 32'h0, data, error, aborted);
      if (!aborted && error === 1'b0) break;
      tries++;
      if (tries > 400) begin
        fail("core never answered APB after reset");
        break;
      end
    end
    if (data !== model.id_value())
      fail($sformatf("ID %h, expected %h", data, model.id_value()));
  endtask

  // Registers may start at any value, so the design's own assertions count only once both resets
  // have reached them
  initial begin
    $assertoff(0, dut);
    wait (rst_n === 1'b0 && presetn === 1'b0);
    repeat (RESET_SETTLE) @(posedge clk);
    repeat (4) @(posedge pclk);
    $asserton(0, dut);
  end

  // A reset from a running core falls between two clk edges, so that its edges count alike in
  // every simulator.
  task automatic bring_up();
    if (rst_n === 1'b1) @(negedge clk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    while (preset_low_edges < 4) @(posedge clk);
    @(negedge clk);
    presetn = 1'b1;
    rst_n   = 1'b1;
    wait_core_ready();
  endtask

  // ------------------------------------------------------------
  // Router model (ingress)
  // ------------------------------------------------------------
  bit traffic_on      = 0;
  bit ingress_release = 0;
  bit beat_given_up   = 0;

  always @(negedge clk) begin : ingress_idle_driver
    if (ingress_release) begin
      ingress_valid   = 1'b0;
      ingress_keep    = '0;
      ingress_data    = '0;
      ingress_release = 0;
    end
  end

  always @(posedge clk) begin : ingress_timeout
    if (ingress_valid === 1'b1 && ingress_ready !== 1'b1 && cycle - present_edge == BEAT_TIMEOUT) begin
      fail("ingress beat never accepted");
      beat_given_up = 1;
      -> beat_taken;
    end
  end

  // Returns in the timestep of the accepting edge, after the monitor has taken the beat.
  task automatic send_beat(input logic [7:0] keep, input logic [255:0] data);
    ingress_release = 0;
    @(negedge clk);
    ingress_valid = 1'b1;
    ingress_keep  = keep;
    ingress_data  = data;
    present_edge  = cycle + 1;
    if (!beat_given_up) @(beat_taken);
    ingress_release = 1;
  endtask

  task automatic send_events(input logic [31:0] events [$]);
    logic [255:0] data;
    logic [7:0]   keep;
    data = '0;
    keep = '0;
    foreach (events[k]) begin
      data[32*k +: 32] = events[k];
      keep[k]          = 1'b1;
    end
    send_beat(keep, data);
  endtask

  function automatic logic [15:0] random_weight(int strong_percent);
    if ($urandom_range(99) < strong_percent) return 16'($urandom_range(16'hFFFF, 16'h4000));
    return 16'($urandom_range(16'h1FFF));
  endfunction

  // Eight legal events with uniform targets and no ring field twice in one beat,
  // so that RING_SAT does not depend on the order of events within a beat.
  function automatic logic [255:0] random_beat(int strong_percent);
    logic [255:0] data;
    logic [31:0]  value;
    bit           clash;
    for (int k = 0; k < 8; k++) begin
      do begin
        value = make_event($urandom_range(TILES - 1), $urandom_range(TILE_NEURONS - 1),
                           $urandom_range(1), $urandom_range(7, 1), random_weight(strong_percent));
        clash = 0;
        for (int other = 0; other < k; other++)
          if (data[32*other + 16 +: 16] == value[31:16]) clash = 1;
      end while (clash);
      data[32*k +: 32] = value;
    end
    return data;
  endfunction

  task automatic router_stream(int strong_percent);
    while (traffic_on) send_beat(8'hFF, random_beat(strong_percent));
  endtask

  // ------------------------------------------------------------
  // Sequencer model (step barrier)
  // ------------------------------------------------------------
  logic step_req_next = 1'b0;

  always @(negedge clk) begin : step_req_driver
    if (step_req !== step_req_next) step_req = step_req_next;
  end

  task automatic step_complete(int timeout);
    int waited;
    @(posedge clk);
    waited = 0;
    while (step_ack !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > timeout) begin
        fail("no step_ack");
        step_req_next = 1'b0;
        return;
      end
    end
    step_req_next = 1'b0;
    waited = 0;
    while (step_ack !== 1'b0) begin
      @(posedge clk);
      waited++;
      if (waited > 16) begin
        fail("step_ack never dropped");
        return;
      end
    end
  endtask

  task automatic step_request();
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while ((barrier != BAR_IDLE || !armed) && waited < 4);
    if (barrier != BAR_IDLE || !armed) fail("step requested while the barrier is not idle and armed");
    step_req_next = 1'b1;
  endtask

  task automatic run_step(int timeout = STEP_TIMEOUT);
    step_request();
    step_complete(timeout);
  endtask

  // Holds step_req for the given cycles and expects it to be ignored.
  task automatic expect_ignored_request(int cycles);
    @(posedge clk);
    step_req_next = 1'b1;
    repeat (cycles) begin
      @(posedge clk);
      if (step_ack !== 1'b0) fail("step_ack for a request that should be ignored");
    end
  endtask

  // ------------------------------------------------------------
  // Egress ready driver
  // ------------------------------------------------------------
  int egress_ready_percent = 100;

  always @(negedge clk) begin : egress_driver
    logic ready;
    ready = egress_ready_percent >= 100 || $urandom_range(99) < egress_ready_percent;
    if (egress_ready !== ready) egress_ready = ready;
  end

  // ------------------------------------------------------------
  // Watched neurons
  // ------------------------------------------------------------
  int watch_tile [$];
  int watch_neuron [$];

  task automatic watch(int tile, int neuron);
    watch_tile.push_back(tile);
    watch_neuron.push_back(neuron);
  endtask

  task automatic watched_check();
    foreach (watch_tile[i]) state_check(watch_tile[i], watch_neuron[i]);
  endtask

  function automatic logic [31:0] watched_event(bit allow_drop);
    int pick;
    int delay;
    pick  = $urandom_range(watch_tile.size() - 1);
    delay = (allow_drop && $urandom_range(9) == 0) ? 0 : $urandom_range(7, 1);
    return make_event(watch_tile[pick], watch_neuron[pick], $urandom_range(1), delay,
                      random_weight(40));
  endfunction

  function automatic logic [255:0] sparse_beat(output logic [7:0] keep, input bit allow_drop);
    logic [255:0] data;
    logic [31:0]  value;
    bit           clash;
    data = '0;
    keep = '0;
    for (int k = 0; k < 8; k++) begin
      if ($urandom_range(1) == 0) continue;
      do begin
        value = watched_event(allow_drop);
        clash = 0;
        for (int other = 0; other < k; other++)
          if (keep[other] && data[32*other + 16 +: 16] == value[31:16]) clash = 1;
      end while (clash);
      data[32*k +: 32] = value;
      keep[k]          = 1'b1;
    end
    return data;
  endfunction

  task automatic send_sparse(int beats, bit allow_drop);
    logic [255:0] data;
    logic [7:0]   keep;
    repeat (beats) begin
      data = sparse_beat(keep, allow_drop);
      send_beat(keep, data);
      repeat ($urandom_range(3)) @(posedge clk);
    end
  endtask

  // ============================================================
  // Run basic
  // ============================================================
  task automatic test_basic();
    bring_up();
    load_table();
    tile_write(3, TREG_TABLE + 16'h40 * 3 + 63, {4'h0, 12'hFFF, 16'h0010});
    load_params(1);
    for (int tile = 0; tile < TILES; tile++) fill_tile(tile, rest_state(tile == 3 ? 0 : tile));
    wait_fill();

    // neurons at the limits of the update
    state_write(3, 1023, make_state(-131072, 'h3FFFF, 0, 0, 3));
    state_write(3, 1022, make_state(-131072, 'h3FFFF, 0, 0, 3));
    state_write(0, 5, make_state(131071, 0, 'h3FFFF, 0, 3));
    state_write(0, 9, make_state(0, 0, 0, 2, 1));
    state_write(1, 12, make_state(millivolts(-48.1), 0, 0, 0, 2));
    state_write(2, 100, make_state(millivolts(-65.0), 'h3FFF0, 0, 0, 0));
    state_write(2, 101, make_state(millivolts(-65.0), 0, 'h3FFFF, 0, 0));
    state_write(3, 0, make_state(millivolts(-52.0), 0, 0, 0, 1));
    state_write(3, 513, make_state(millivolts(-60.0), 1000, 2000, 0, 2));
    // I = 0 here, so Vc equals the threshold of population 0 exactly and the neuron fires
    state_write(1, 901, make_state(millivolts(-50.0), 300, 0, 0, 0));
    apb_write_check(REG_CTRL, 32'h51);

    watch(3, 1023);
    watch(3, 1022);
    watch(0, 5);
    watch(0, 9);
    watch(1, 12);
    watch(2, 100);
    watch(2, 101);
    watch(3, 0);
    watch(3, 513);
    for (int tile = 0; tile < TILES; tile++) begin
      watch(tile, 0 * LANES + tile % LANES);
      watch(tile, 7 * LANES + (tile + 1) % LANES);
      watch(tile, 8 * LANES + (tile + 2) % LANES);
      watch(tile, 255 * LANES + (tile + 3) % LANES);
    end

    for (int step = 0; step < 5; step++) begin
      send_sparse(6, 1);
      ring_check(watch_tile[4], watch_neuron[4], 0, (int'(model.step) + 1) % SLOTS);
      fork
        run_step();
        begin
          repeat (12) @(posedge clk);
          send_sparse(2, 0);
        end
      join
      watched_check();
      if (step == 0) state_check(1, 901);
    end
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);
    spine_check();
  endtask

  // ============================================================
  // Run workload
  // ============================================================
  task automatic test_workload();
    logic [31:0]     data;
    int unsigned     stalls_before, idles_before, stalls, idles;
    int unsigned     busiest, first_req, last_ack;
    longint unsigned window_events, spikes_before, spikes;
    real             updates_per_cycle, events_per_cycle, step_cycles, firing_rate;

    bring_up();
    standard_setup(4'h3, 0);
    broadcast_write(UPDATE_CYCLES_ADDR, 32'h0);

    req_edges.delete();
    ack_edges.delete();
    events_at_req.delete();
    events_at_ack.delete();
    traffic_on = 1;
    fork
      router_stream(10);
      begin
        repeat (32) @(posedge clk);
        stalls_before = ingress_stalls;
        idles_before  = ingress_idles;
        spikes_before = spikes_taken;
        for (int step = 0; step < WORKLOAD_STEPS; step++) run_step();
        stalls = ingress_stalls - stalls_before;
        idles  = ingress_idles - idles_before;
        spikes = spikes_taken - spikes_before;
        traffic_on = 0;
      end
    join
    $display("workload: ingress_ready low in %0d cycles, no beat offered in %0d cycles", stalls, idles);
    repeat (32) @(posedge clk);

    // figures
    busiest = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      tile_read(tile, UPDATE_CYCLES_ADDR, data);
      if (data > busiest) busiest = data;
    end
    first_req     = req_edges[0];
    last_ack      = ack_edges[ack_edges.size() - 1];
    window_events = events_at_ack[events_at_ack.size() - 1] - events_at_req[0];
    updates_per_cycle = real'(TILES * TILE_USED * WORKLOAD_STEPS) / real'(busiest);
    events_per_cycle  = real'(window_events) / real'(last_ack - first_req);
    step_cycles       = real'(req_edges[req_edges.size() - 1] - first_req)
                        / real'(req_edges.size() - 1);
    firing_rate       = 100.0 * real'(spikes) / real'(TILES * TILE_USED * WORKLOAD_STEPS);
    $display("FIGURE updates_per_cycle %0.3f", updates_per_cycle);
    $display("FIGURE firing_rate %0.3f", firing_rate);
    $display("FIGURE spikes %0d", spikes);
    $display("FIGURE events_per_cycle %0.3f", events_per_cycle);
    $display("FIGURE step_cycles %0.1f", step_cycles);
    $display("FIGURE cycles %0d", last_ack - first_req);

    // correctness after the traffic
    for (int tile = 0; tile < TILES; tile++) begin
      counters_check(tile);
      for (int probe = 0; probe < 4; probe++) state_check(tile, $urandom_range(TILE_NEURONS - 1));
      ring_word_check(tile, $urandom_range(TILE_NEURONS - 1), $urandom_range(1),
                      (int'(model.step) + 1 + $urandom_range(6)) % SLOTS);
    end
    spine_check();
  endtask

  // ============================================================
  // Run saturation
  // ============================================================
  task automatic test_saturation();
    logic [31:0] events [$];

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'h11);
    tile_write(1, TREG_RING_SAT, 32'hFFFF_FFFE);
    tile_write(2, TREG_COND_SAT, 32'hFFFF_FFFE);
    state_write(0, 40, make_state(millivolts(-65.0), 'h3FF00, 0, 0, 0));
    state_write(0, 41, make_state(millivolts(-65.0), 0, 'h3FFF0, 0, 0));
    state_write(0, 42, make_state(millivolts(-65.0), 'h3FFFF, 'h3FFFF, 0, 0));
    for (int neuron = 0; neuron < 3; neuron++)
      state_write(2, neuron, make_state(millivolts(-65.0), 'h3FFFF, 0, 0, 0));

    // sums over 0xFFFF in both orders, beat by beat
    send_events('{make_event(0, 0, 0, 1, 16'hC000)});
    send_events('{make_event(0, 0, 0, 1, 16'h8000)});
    send_events('{make_event(0, 1, 0, 1, 16'h8000)});
    send_events('{make_event(0, 1, 0, 1, 16'hC000)});
    // both orders inside one beat
    send_events('{make_event(0, 2, 0, 1, 16'h9000), make_event(0, 2, 0, 1, 16'h8000),
                  make_event(0, 3, 0, 1, 16'h8000), make_event(0, 3, 0, 1, 16'h9000)});
    // a zero weight into a full field does not clamp, a weight of one does
    send_events('{make_event(0, 0, 0, 1, 16'h0000)});
    send_events('{make_event(0, 0, 0, 1, 16'h0001)});
    // inhibitory ring
    send_events('{make_event(0, 4, 1, 2, 16'hFFFF)});
    send_events('{make_event(0, 4, 1, 2, 16'h0001)});
    // every field of one word
    for (int field = 0; field < 8; field++)
      send_events('{make_event(0, (16 + field) * LANES + 2, 0, 3, 16'hF000)});
    for (int field = 0; field < 8; field++)
      send_events('{make_event(0, (16 + field) * LANES + 2, 0, 3, 16'h2000)});
    // RING_SAT stops at its maximum
    send_events('{make_event(1, 0, 0, 1, 16'hFFFF), make_event(1, 0, 0, 1, 16'h0001)});
    send_events('{make_event(1, 0, 0, 1, 16'h0001)});
    send_events('{make_event(1, 0, 0, 1, 16'h0001)});
    // conductance clamps
    send_events('{make_event(0, 40, 0, 1, 16'h0200), make_event(0, 41, 1, 1, 16'h0010),
                  make_event(0, 42, 0, 1, 16'h0000), make_event(0, 42, 1, 1, 16'h0000),
                  make_event(2, 0, 0, 1, 16'h0100), make_event(2, 1, 0, 1, 16'h0100),
                  make_event(2, 2, 0, 1, 16'h0100)});
    repeat (32) @(posedge clk);

    for (int neuron = 0; neuron < 4; neuron++) ring_check(0, neuron, 0, 1);
    ring_check(0, 4, 1, 2);
    ring_word_check(0, 16 * LANES + 2, 0, 3);
    ring_word_check(1, 0, 0, 1);
    for (int tile = 0; tile < 3; tile++) counters_check(tile);

    watch(0, 0);
    watch(0, 1);
    watch(0, 2);
    watch(0, 3);
    watch(0, 4);
    watch(0, 40);
    watch(0, 41);
    watch(0, 42);
    watch(0, 16 * LANES + 2);
    watch(0, 23 * LANES + 2);
    watch(2, 0);
    watch(2, 2);
    for (int step = 0; step < 3; step++) begin
      run_step();
      watched_check();
      for (int tile = 0; tile < 3; tile++) counters_check(tile);
    end
    for (int neuron = 0; neuron < 4; neuron++) ring_check(0, neuron, 0, 1);
    ring_word_check(0, 4, 1, 2);
    ring_word_check(0, 16 * LANES + 2, 0, 3);

    // clamps and population selects in every lane
    for (int k = 0; k < PARAMS_PER_POP; k++)
      broadcast_write(TREG_PARAMS + 16'(16 * 3 + k), param_word(pop_set(3, 1), k));
    broadcast_write(TREG_COND_SAT, 32'h0);
    for (int lane = 0; lane < LANES; lane++) begin
      broadcast_state_write(0 * LANES + lane, make_state(millivolts(-65.0), 'h3FFFF, 'h3FFFF, 0, 0));
      broadcast_state_write(1 * LANES + lane, make_state(millivolts(-65.0), 0, 'h3FFFF, 0, 0));
      broadcast_state_write(2 * LANES + lane, make_state(131071, 0, 'h3FFFF, 0, 3));
      broadcast_state_write(3 * LANES + lane, make_state(-131072, 'h3FFFF, 0, 0, 3));
      broadcast_state_write(4 * LANES + lane, make_state(millivolts(-58.0), 0, 0, 0, 1));
      broadcast_state_write(5 * LANES + lane, make_state(millivolts(-58.0), 'h800, 0, 0, 2));
    end
    // Index 0 clamps both conductances and index 255 neither, so a clamp flag taken from the
    // neighbouring index changes the count.
    for (int tile = 0; tile < TILES; tile++) begin
      events.delete();
      for (int lane = 0; lane < LANES; lane++) begin
        events.push_back(make_event(tile, 0 * LANES + lane, 0, 1, 16'h0001));
        events.push_back(make_event(tile, 0 * LANES + lane, 1, 1, 16'h0001));
      end
      send_events(events);
    end
    run_step();
    for (int tile = 0; tile < TILES; tile++) begin
      counters_check(tile);
      for (int lane = 0; lane < LANES; lane++)
        for (int index = 2; index < 6; index++) state_check(tile, index * LANES + lane);
    end
  endtask

  // ============================================================
  // Run late_events
  // ============================================================
  // Neurons fired by one strong delay-1 event show the step that stamped it.
  function automatic logic [31:0] marker_event(int tile, int neuron);
    return make_event(tile, neuron, 0, 1, 16'hFFFF);
  endfunction

  task automatic test_late_events();
    logic [31:0] events [$];
    int          base;

    bring_up();
    standard_setup(4'h4, 0);
    for (int boundary = 0; boundary < 6; boundary++) begin
      base = 8 + boundary * 40;
      @(posedge clk);
      if (boundary % 2 == 0) begin
        // step-s events up to the edge before the request, 32 of them into one lane
        for (int beat = 0; beat < 4; beat++) begin
          events.delete();
          for (int k = 0; k < 8; k++)
            events.push_back(marker_event(boundary % TILES, (base + 8 * beat + k) * LANES));
          send_events(events);
        end
        step_req_next = 1'b1;
        repeat (STEP_REQ_TO_STAMP) @(posedge clk);
        // step-(s + 1) events from the stamping edge on
        for (int beat = 0; beat < 3; beat++) begin
          send_events('{marker_event((boundary + 1) % TILES, (base + beat) * LANES + 1),
                        marker_event((boundary + 2) % TILES, (base + beat) * LANES + 2)});
          if (beat_wait != 0) fail("beat at the stamping edge not accepted at once");
        end
      end else begin
        // a beat at every edge from the request to past the stamping edge
        step_req_next = 1'b1;
        for (int beat = 0; beat < STEP_REQ_TO_STAMP + 3; beat++) begin
          send_events('{marker_event(beat % TILES, (base + beat) * LANES + 3),
                        make_event((beat + 1) % TILES, (base + beat) * LANES, 0, 7, 16'h7000)});
          if (beat_wait != 0)
            fail($sformatf("beat %0d edges after the request not accepted at once", beat));
        end
      end
      step_complete(STEP_TIMEOUT);
      if (boundary % 2 == 1) begin
        state_check(3, (base + 3) * LANES + 3);
        state_check(0, (base + 4) * LANES + 3);
      end
    end
    repeat (3) run_step();
    state_check(2, 8 * LANES + 2);
    state_check(1, 48 * LANES);
  endtask

  // ============================================================
  // Run core_reset
  // ============================================================
  // Ring fields of every event of a beat, read through the window
  task automatic beat_rings_check(logic [7:0] keep, logic [255:0] data);
    logic [31:0] value;
    for (int k = 0; k < 8; k++) begin
      if (!keep[k]) continue;
      value = data[32*k +: 32];
      ring_check(int'(value[EV_TILE_LSB +: 2]), int'(value[EV_NEURON_LSB +: 10]),
                 int'(value[EV_RECEPTOR_BIT]),
                 (int'(model.step) + int'(value[EV_DELAY_LSB +: 3])) % SLOTS);
    end
  endtask

  // Core resets with the ingress busy. The first holds a stream beat across the reset, and the
  // second is released in the cycle in which a new beat is first presented. Each beat must wait
  // for the clearing and then land once.
  task automatic core_reset_first_beats();
    logic [31:0]  events [$];
    logic [255:0] held_data;
    logic [7:0]   held_keep;
    int unsigned  release_edge;
    int unsigned  held_wait;

    traffic_on = 1;
    fork
      router_stream(10);
    join_none
    repeat (200) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_SETTLE) @(posedge clk);
    traffic_on = 0;
    repeat (RESET_CYCLES - RESET_SETTLE) @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    release_edge = cycle + 1;
    held_data    = ingress_data;
    held_keep    = ingress_keep;
    if (ingress_valid !== 1'b1) fail("no beat held across the core reset");
    @(beat_taken);
    held_wait = cycle - release_edge;
    if (held_wait < CLEAR_CYCLES)
      fail($sformatf("beat held across the core reset taken %0d cycles after it", held_wait));
    repeat (16) @(posedge clk);
    beat_rings_check(held_keep, held_data);

    for (int tile = 0; tile < TILES; tile++) begin
      events.push_back(make_event(tile, (70 + tile) * LANES + tile, 0, 1 + tile,
                                  16'(16'h0101 * (tile + 1))));
      events.push_back(make_event(tile, (90 + tile) * LANES + 3 - tile, 1, 7 - tile,
                                  16'(16'h0202 * (tile + 1))));
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    fork
      begin
        @(negedge clk);
        rst_n = 1'b1;
      end
      send_events(events);
    join
    if (beat_wait < CLEAR_CYCLES)
      fail($sformatf("beat presented in the first cycle after the core reset taken after %0d cycles",
                     beat_wait));
    $display("core_reset: held beat taken %0d cycles and new beat %0d cycles after the reset",
             held_wait, beat_wait);
    repeat (16) @(posedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      ring_word_check(tile, (70 + tile) * LANES + tile, 0, (int'(model.step) + 1 + tile) % SLOTS);
      ring_word_check(tile, (90 + tile) * LANES + 3 - tile, 1,
                      (int'(model.step) + 7 - tile) % SLOTS);
    end
    spine_check();
  endtask

  task automatic test_core_reset();
    logic [31:0] data, first_data;
    logic        error, first_error;
    bit          aborted;
    int          start_cycle, access_cycles;
    logic [63:0] kept_state [TILES];
    int          kept_neuron [TILES];
    realtime     rise_time;

    bring_up();
    standard_setup(4'h6, 0);
    broadcast_write(TREG_TABLE + 16'h40 + 16'd7, table_entry(7) ^ 32'h0000_0001);
    traffic_on = 1;
    fork
      router_stream(10);
    join_none
    run_step();

    // neurons far beyond the lanes' position at the reset keep their words
    for (int tile = 0; tile < TILES; tile++) begin
      kept_neuron[tile] = (200 + 13 * tile) * LANES + tile;
      kept_state[tile]  = model.state[tile][lane_of(kept_neuron[tile])][index_of(kept_neuron[tile])];
    end

    // step 2 with a window read pending, core reset with step_req held
    window_point(0, 0, state_addr(300, 0));
    @(posedge clk);
    step_req_next = 1'b1;
    repeat (40) @(posedge clk);
    fork
      apb_access(0, REG_WIN_DATA, 32'h0, data, error, aborted);
      begin
        repeat (90) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
      end
    join
    if (error !== 1'b1) fail("window read around the core reset did not end with apb_pslverr");
    @(posedge clk);
    apb_access(0, REG_CTRL, 32'h0, data, error, aborted);
    if (error !== 1'b1) fail("APB read during the core reset did not end with apb_pslverr");
    traffic_on = 0;
    repeat (RESET_CYCLES) @(posedge clk);

    // access in the first pclk cycle after the reset
    @(posedge pclk);
    rst_n     = 1'b1;
    rise_time = $realtime;
    apb_access(1, REG_CTRL, 32'h0000_0061, data, error, aborted);
    if (error !== 1'b1) fail("APB write right after the core reset did not end with apb_pslverr");

    // step_req still high through the clearing
    wait_core_ready();
    if (($realtime - rise_time) / period_ns < real'(CLEAR_CYCLES))
      fail($sformatf("APB answered %0.0f cycles after the core reset",
                     ($realtime - rise_time) / period_ns));
    repeat (64) @(posedge clk);
    if (step_ack !== 1'b0) fail("step_ack for a step_req held across the core reset");
    spine_check();
    apb_read_check(REG_STATUS, data);
    apb_read_check(REG_WIN_ADDR, data);
    for (int tile = 0; tile < TILES; tile++) begin
      counters_check(tile);
      tile_read(tile, TREG_FILL_LO, data);
      tile_read(tile, TREG_PARAMS + 16'(16 * tile + PARAM_V_THRESH), data);
      tile_read(tile, TREG_TABLE + 16'h40 + 16'd7, data);
      tile_read(tile, TREG_TABLE + 16'(16'h40 * (tile % LANES) + 20), data);
      model.state[tile][lane_of(kept_neuron[tile])][index_of(kept_neuron[tile])] = kept_state[tile];
      state_check(tile, kept_neuron[tile]);
      ring_word_check(tile, kept_neuron[tile], 0, 3);
      ring_word_check(tile, 5 * LANES + tile, 1, 2);
    end

    // step_req dropped and raised again before RUN
    @(posedge clk);
    step_req_next = 1'b0;
    repeat (4) @(posedge clk);
    expect_ignored_request(64);
    load_params(0);
    fill_all(rest_state(1));
    wait_fill();
    apb_write_check(REG_CTRL, 32'h61);
    repeat (32) @(posedge clk);
    if (step_ack !== 1'b0) fail("step_ack for a step_req raised before RUN");
    apb_read_check(REG_STATUS, data);
    apb_read_check(REG_STEP, data);
    @(posedge clk);
    step_req_next = 1'b0;
    repeat (4) @(posedge clk);
    apb_read_check(REG_STATUS, data);

    // normal steps
    watch(0, 3);
    watch(1, 517);
    watch(2, 1000);
    watch(3, 64);
    for (int step = 0; step < 2; step++) begin
      send_sparse(4, 1);
      run_step();
      watched_check();
    end
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);
    spine_check();

    // core resets around back-to-back accesses
    // The resets step two cycles at a time across the end of the first access, so that some
    // reset meets the second while it waits for the first acknowledge to fall.
    start_cycle = int'(cycle);
    apb_access(0, REG_ID, 32'h0, data, error, aborted);
    access_cycles = int'(cycle) - start_cycle;
    for (int offset = 0; offset < 12; offset++) begin
      fork
        begin
          apb_access(0, REG_ID, 32'h0, first_data, first_error, aborted);
          apb_access(0, REG_CTRL, 32'h0, data, error, aborted);
        end
        begin
          repeat (access_cycles - 12 + 2 * offset) @(negedge clk);
          rst_n = 1'b0;
        end
      join
      if (first_error === 1'b0 && first_data !== model.id_value())
        fail($sformatf("ID read before core reset %0d: %h", offset, first_data));
      if (error !== 1'b1)
        fail($sformatf("APB read behind an access at core reset %0d did not end with apb_pslverr",
                       offset));
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      wait_core_ready();
    end
    spine_check();
    core_reset_first_beats();
  endtask

  // ============================================================
  // Run reset_ports
  // ============================================================
  // Drops rst_n between two edges, holds it for RESET_CYCLES edges and returns once the core
  // answers again. The port check judges the edges, and the trace shows ingress_ready,
  // egress_valid and step_ack at the first six. The sequencer drops step_req before the reset
  // ends, as the chip rules require.
  task automatic reset_ports_pulse(input string what, output bit offered);
    string trace;
    offered = 0;
    @(negedge clk);
    rst_n = 1'b0;
    trace = "";
    for (int position = 1; position <= RESET_CYCLES; position++) begin
      @(posedge clk);
      if (position == RESET_PORT_EDGE) offered = ingress_valid === 1'b1;
      if (position <= 6)
        trace = {trace, $sformatf(" +%0d %b%b%b", position, ingress_ready, egress_valid, step_ack)};
    end
    step_req_next = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_ports: %s, edges%s", what, trace);
    wait_core_ready();
  endtask

  // Waits up to STEP_TIMEOUT edges for step_ack or egress_valid to rise
  task automatic await_port_high(input string port);
    int waited = 0;
    while (waited < STEP_TIMEOUT) begin
      if (port == "step_ack" && step_ack === 1'b1) break;
      if (port == "egress_valid" && egress_valid === 1'b1) break;
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic test_reset_ports();
    logic [63:0] firing;
    int unsigned accepted;
    bit          offered;

    firing = make_state(millivolts(10.0), 0, 0, 0, 0);
    bring_up();
    light_setup(4'hC);

    // step_ack held high
    step_request();
    await_port_high("step_ack");
    repeat (8) @(posedge clk);
    if (step_ack !== 1'b1 || step_req !== 1'b1) fail("step_ack not held high before the core reset");
    reset_ports_pulse("step_ack held with step_req high", offered);

    // spike held at the egress
    light_setup(4'hC);
    state_write(0, 6 * LANES + 1, firing);
    egress_ready_percent = 0;
    step_request();
    await_port_high("egress_valid");
    repeat (2 * LANE_SLOTS + 64) @(posedge clk);
    if (egress_valid !== 1'b1 || egress_ready !== 1'b0 || step_ack !== 1'b0)
      fail("no spike held at the egress before the core reset");
    reset_ports_pulse("spike held at the egress with egress_ready low", offered);
    egress_ready_percent = 100;

    // ingress traffic, a new beat in every cycle
    traffic_on = 1;
    fork
      router_stream(10);
    join_none
    repeat (64) @(posedge clk);
    accepted = beats_accepted;
    repeat (16) @(posedge clk);
    if (beats_accepted - accepted < 8) fail("ingress traffic not flowing before the core reset");
    fork
      reset_ports_pulse("ingress traffic", offered);
      begin
        repeat (RESET_PORT_EDGE) @(posedge clk);
        traffic_on = 0;
      end
    join
    if (!offered) fail("no beat offered at the fourth edge of the core reset");

    // normal bring-up after the resets
    bring_up();
    light_setup(4'hC);
    state_write(2, 9 * LANES + 2, firing);
    watch(2, 9 * LANES + 2);
    watch(3, 9 * LANES + 2);
    run_step();
    watched_check();
    spine_check();
  endtask

  // ============================================================
  // Run apb_reset
  // ============================================================
  // APB resets in a back-to-back stream of table writes, with the ingress busy. presetn falls
  // 1.9 ns later each time from the setup of the second write, and rises in the cycle in which
  // the next write is set up. The write cut by the reset lands once or not at all, as WIN_ADDR
  // tells, and the next one lands exactly once.
  task automatic apb_reset_first_writes();
    logic [31:0] data, address, window, value, cut_value;
    logic        error;
    bit          aborted, cut;
    int          completed, landed;
    logic [15:0] entry;

    traffic_on = 1;
    fork
      router_stream(0);
    join_none
    for (int offset = 0; offset < 6; offset++) begin
      entry = TREG_TABLE + 16'(16'h40 * (offset % LANES) + 8 * offset);
      window_point(offset % TILES, 0, entry);
      window    = model.win_addr;
      completed = 0;
      cut       = 0;
      fork
        begin
          for (int k = 0; k < 4; k++) begin
            value = 32'h0A00_0000 + 32'(16 * offset + k);
            apb_access(1, REG_WIN_DATA, value, data, error, aborted);
            if (aborted) begin
              cut       = 1;
              cut_value = value;
              break;
            end
            check_outcome("window write before the APB reset",
                          model.apb_write(REG_WIN_DATA, value, 0, tile_busy), error);
            completed++;
          end
        end
        begin
          repeat (2) @(negedge apb_penable);
          #(1.9 * offset);
          presetn = 1'b0;
        end
      join
      if (!cut) fail($sformatf("APB reset %0d met no write", offset));

      repeat (4) @(posedge pclk);
      value = 32'h0B00_0000 + 32'(offset);
      fork
        begin
          @(negedge pclk);
          presetn = 1'b1;
        end
        apb_access(1, REG_WIN_DATA, value, data, error, aborted);
      join
      if (aborted || error !== 1'b0)
        fail($sformatf("first write after APB reset %0d failed", offset));
      apb_access(0, REG_WIN_ADDR, 32'h0, address, error, aborted);
      landed = int'(address[15:0]) - int'(window[15:0]) - completed - 1;
      if (address[31:16] !== window[31:16] || landed < 0 || landed > 1) begin
        fail($sformatf("WIN_ADDR %h after APB reset %0d, from %h with %0d writes done", address,
                       offset, window, completed));
        landed = 0;
      end
      $display("apb_reset: reset %0d cut write %0d of the stream, landed %0d", offset, completed,
               landed);
      if (landed == 1) void'(model.apb_write(REG_WIN_DATA, cut_value, 0, tile_busy));
      void'(model.apb_write(REG_WIN_DATA, value, 0, tile_busy));
      model.win_addr = address;
      for (int k = 0; k < completed + landed + 2; k++)
        tile_read(offset % TILES, entry + 16'(k), data);
    end
    traffic_on = 0;
    repeat (32) @(posedge clk);
    spine_check();
  endtask

  // Window writes whose setup phase falls on the first to fourth edge after presetn rises, while
  // the reset synchronizer may still hold the slave. Each lands once, with at most two wait states
  // more than the same write from idle just before.
  task automatic apb_reset_late_setups();
    logic [31:0] data, value;
    logic        error;
    bit          aborted;
    int          idle_waits, late_waits;
    logic [15:0] entry;

    entry = TREG_TABLE + 16'(16'h40 * (2 % LANES) + 50);
    window_point(1, 0, entry);
    for (int delay = 0; delay < 4; delay++) begin
      value = 32'h0C00_0000 + 32'(2 * delay);
      repeat (4) @(posedge pclk);
      apb_write_check(REG_WIN_DATA, value);
      idle_waits = apb_last_waits;

      repeat (2) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      value = value + 1;
      fork
        begin
          @(negedge pclk);
          presetn = 1'b1;
        end
        begin
          repeat (delay) @(negedge pclk);
          apb_access(1, REG_WIN_DATA, value, data, error, aborted);
        end
      join
      late_waits = apb_last_waits;
      if (aborted || error !== 1'b0)
        fail($sformatf("write set up %0d edges after the APB reset failed", delay + 1));
      else if (late_waits > idle_waits + 2)
        fail($sformatf("write set up %0d edges after the APB reset: %0d wait states, %0d from idle",
                       delay + 1, late_waits, idle_waits));
      $display("apb_reset: setup %0d edges after presetn rose, %0d wait states, %0d from idle",
               delay + 1, late_waits, idle_waits);
      void'(model.apb_write(REG_WIN_DATA, value, 0, tile_busy));
      apb_read_check(REG_WIN_ADDR, data);
    end
    for (int k = 0; k < 8; k++) tile_read(1, entry + 16'(k), data);
  endtask

  // Releases presetn on a rising edge, so the next access starts in the first cycle after.
  task automatic apb_reset_pulse(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(posedge pclk);
    presetn = 1'b1;
  endtask

  task automatic test_apb_reset();
    logic [31:0] data, first_data, address;
    logic [31:0] lo_word, hi_word;
    logic        error;
    bit          aborted;
    logic [31:0] window_base;
    int          neuron;

    bring_up();
    standard_setup(4'h7, 0);
    watch(0, 17);
    watch(1, 300);
    watch(2, 511);
    watch(3, 1021);
    send_sparse(4, 0);
    run_step();

    // APB reset during a step with traffic
    traffic_on = 1;
    fork
      router_stream(10);
      begin
        @(posedge clk);
        step_req_next = 1'b1;
        repeat (150) @(posedge clk);
        apb_reset_pulse(4);
        apb_read_check(REG_CTRL, data);
        step_complete(STEP_TIMEOUT);
        repeat (8) @(posedge clk);
        traffic_on = 0;
      end
    join
    repeat (32) @(posedge clk);
    spine_check();
    watched_check();

    // APB reset in the middle of window reads, at several points of the handshake
    traffic_on = 1;
    fork
      router_stream(0);
    join_none
    for (int offset = 0; offset < 6; offset++) begin
      neuron      = 40 + 9 * offset;
      lo_word     = model.state[offset % TILES][lane_of(neuron)][index_of(neuron)][31:0];
      hi_word     = model.state[offset % TILES][lane_of(neuron)][index_of(neuron)][63:32];
      window_base = {13'h0, 1'b0, 2'(offset % TILES), state_addr(neuron, 0)};
      window_point(offset % TILES, 0, state_addr(neuron, 0));
      fork
        apb_access(0, REG_WIN_DATA, 32'h0, data, error, aborted);
        begin
          wait (apb_penable === 1'b1);
          repeat (offset) #1.7;
          presetn = 1'b0;
        end
      join
      if (!aborted && (error !== 1'b0 || data !== lo_word))
        fail($sformatf("window read completed before the APB reset %0d: %h, expected %h", offset,
                       data, lo_word));
      repeat (3) @(posedge pclk);
      presetn = 1'b1;
      apb_access(0, REG_WIN_DATA, 32'h0, first_data, error, aborted);
      if (error !== 1'b0) fail("first window read after the APB reset ended with apb_pslverr");
      apb_access(0, REG_WIN_ADDR, 32'h0, address, error, aborted);
      if (address === window_base + 1) begin
        if (first_data !== lo_word)
          fail($sformatf("window read after APB reset %0d: %h, expected %h", offset, first_data, lo_word));
      end else if (address === window_base + 2) begin
        if (first_data !== hi_word)
          fail($sformatf("window read after APB reset %0d: %h, expected %h", offset, first_data, hi_word));
      end else begin
        fail($sformatf("WIN_ADDR %h after the APB reset, expected %h or %h", address,
                       window_base + 1, window_base + 2));
      end
      model.win_addr = address;
    end
    traffic_on = 0;
    repeat (32) @(posedge clk);

    // configuration and counters untouched
    spine_check();
    apb_read_check(REG_STATUS, data);
    for (int tile = 0; tile < TILES; tile++) begin
      counters_check(tile);
      tile_read(tile, TREG_PARAMS + 16'(16 * tile + PARAM_E_LEAK), data);
      tile_read(tile, TREG_TABLE + 16'(16'h40 * (tile % LANES) + 33), data);
    end
    send_sparse(4, 0);
    run_step();
    watched_check();
    apb_reset_first_writes();
    apb_reset_late_setups();
  endtask

  // ============================================================
  // Run apb_ready_reset
  // ============================================================
  // Interface case 7 with a master that follows presetn at once. presetn falls in the access phase
  // shortly before the edge that samples apb_pready high, and the master drops apb_psel and
  // apb_penable with it, so that the slave still shows apb_pready at that edge. A first read of
  // the same register gives the edge, since the crossing takes the same number of pclk edges for
  // the same clock phases. With +apb_ready_bad the master drops the bus at the same moment with
  // presetn high, which breaks the protocol and must fire the design's access-phase assertion.
  localparam real READY_LEAD_NS = 1.0;

  task automatic apb_ready_cut(input logic [15:0] addr, input string name, input bit bad);
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          waits;
    realtime     fall_time, lead;
    bit          ready_seen;
    string       cut;

    apb_access(0, addr, 32'h0, data, error, aborted);
    if (aborted || error !== 1'b0) fail($sformatf("%s read before the cut failed", name));
    waits = int'(apb_last_waits);

    // the same read, cut before the edge of apb_pready
    apb_release = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    apb_pwdata  = 32'h0;
    @(negedge pclk);
    apb_penable    = 1'b1;
    apb_wait_edges = 0;
    repeat (waits) @(posedge pclk);
    #(2.0 * PCLK_HALF_NS - READY_LEAD_NS);
    if (!bad) presetn = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    fall_time   = $realtime;
    @(posedge pclk);
    lead       = $realtime - fall_time;
    ready_seen = apb_pready === 1'b1;
    apb_count++;
    apb_aborts++;
    if (bad) cut = "apb_psel dropped with presetn high";
    else     cut = "presetn and apb_psel fell";
    $display("apb_ready_reset: %s read, apb_pready after %0d wait states, %s %0.3f ns before that edge (quarter period %0.3f ns), apb_pready %b there",
             name, waits, cut, lead, PCLK_HALF_NS / 2.0, apb_pready);
    if (lead <= 0.0 || lead > PCLK_HALF_NS / 2.0)
      fail($sformatf("%s read: presetn fell %0.3f ns before the edge, not within a quarter period",
                     name, lead));
    if (!ready_seen)
      fail($sformatf("%s read: apb_pready not high at the edge that the first read gave", name));

    // the bus back up
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_read_check(addr, data);
    if (apb_error_q !== 1'b0) fail($sformatf("%s read after the APB reset failed", name));
  endtask

  task automatic test_apb_ready_reset();
    logic [31:0] data;
    bit          bad;

    bad = $test$plusargs("apb_ready_bad");
    bring_up();
    apb_write_check(REG_CTRL, 32'hE1);
    apb_write_check(REG_STEP, 32'h0000_0042);
    apb_ready_cut(REG_CTRL, "CTRL", bad);
    apb_ready_cut(REG_STEP, "STEP", bad);
    spine_check();
  endtask

  // ============================================================
  // Run apb_reset_drops
  // ============================================================
  // Interface case 7 on a read of DROPS. presetn falls at a falling pclk edge a given number of
  // edges after the one that drives the setup phase. The master takes the reset at its next falling
  // edge, leaves the bus there and stays idle until presetn rises. At edge 0 the slave still takes
  // the transfer, but the reset reaches clk before the request does.
  localparam int CUT_DROPS_BEFORE = 11;
  localparam int CUT_DROPS_AFTER  = 5;

  // Events with delay 0, eight a beat, all dropped by ingress
  task automatic drop_events(int count);
    logic [255:0] data;
    logic [7:0]   keep;
    for (int first = 0; first < count; first += 8) begin
      data = '0;
      keep = '0;
      for (int k = 0; k < 8 && first + k < count; k++) begin
        data[32*k +: 32] = make_event((first + k) % TILES, first + k, 0, 0, 16'h1);
        keep[k]          = 1'b1;
      end
      send_beat(keep, data);
    end
  endtask

  // Returns at the falling edge at which the master leaves the bus, with completed set if the
  // monitor saw apb_pready before presetn fell.
  task automatic drops_read_cut(input int cut_edge, output bit completed);
    int unsigned aborts, completions;
    aborts      = apb_aborts;
    completions = apb_completions;
    apb_release = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_DROPS;
    apb_pwdata  = 32'h0;
    if (cut_edge == 0) presetn = 1'b0;
    for (int k = 1; k <= cut_edge + 1; k++) begin
      @(negedge pclk);
      if (apb_completions != completions || k == cut_edge + 1) begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        presetn     = 1'b0;
        break;
      end
      if (k == 1) apb_wait_edges = 0;
      apb_penable = 1'b1;
      if (k == cut_edge) presetn = 1'b0;
    end
    completed = apb_completions != completions;
    apb_count++;
    if (!completed && apb_aborts == aborts) apb_aborts++;
  endtask

  // The core takes the read at the same point of every transfer, so the offsets at which it is not
  // taken come first. A whole count after a taken offset means a read that was done and whose drops
  // were counted again.
  task automatic test_apb_reset_drops();
    logic [31:0]     value;
    logic            error;
    bit              aborted, completed, taken_before;
    int              waits, not_taken, taken;
    longint unsigned seen_at_cut, whole, since_cut;
    string           outcome;

    // wait states of a read from idle, as the cut reads start
    bring_up();
    repeat (4) @(posedge pclk);
    apb_read_check(REG_DROPS, value);
    waits        = int'(apb_last_waits);
    not_taken    = 0;
    taken        = 0;
    taken_before = 0;

    // presetn from the setup phase to the last wait state of the first read. The clocks drift
    // against each other, so a later read may be one edge quicker and is still in flight there.
    for (int cut_edge = 0; cut_edge <= waits; cut_edge++) begin
      drop_events(CUT_DROPS_BEFORE + cut_edge);
      repeat (4) @(posedge clk);
      drops_read_cut(cut_edge, completed);
      seen_at_cut = model.drops_seen;
      if (completed)
        fail($sformatf("DROPS read completed before presetn fell at edge %0d", cut_edge));

      // drops while the APB side is in reset, then the bus back up
      drop_events(CUT_DROPS_AFTER);
      repeat (4) @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      apb_access(0, REG_DROPS, 32'h0, value, error, aborted);
      whole       = longint'(model.drops);
      since_cut   = model.drops_seen - seen_at_cut;
      model.drops = '0;
      if (aborted || error !== 1'b0) begin
        fail($sformatf("DROPS read after the APB reset at edge %0d failed", cut_edge));
        continue;
      end

      if (value == whole) begin
        outcome = "not taken";
        not_taken++;
        if (taken_before)
          fail($sformatf("DROPS %0d after the APB reset at edge %0d is the whole count, but an earlier edge had the read taken, so its drops were counted twice",
                         value, cut_edge));
      end else if (value == since_cut) begin
        outcome = "taken, value lost";
        taken++;
        taken_before = 1;
      end else begin
        outcome = "neither";
        fail($sformatf("DROPS %0d after the APB reset at edge %0d, expected %0d (read not taken) or %0d (read taken)",
                       value, cut_edge, whole, since_cut));
      end
      $display("apb_reset_drops: presetn fell at edge %0d, DROPS %0d after the reset (whole count %0d, since the cut %0d), read %s",
               cut_edge, value, whole, since_cut, outcome);
    end

    $display("apb_reset_drops: %0d offsets, first read %0d wait states, read not taken at %0d, taken at %0d",
             waits + 1, waits, not_taken, taken);
    if (not_taken == 0 || taken == 0)
      fail("the sweep of presetn did not reach both outcomes of the DROPS read");
    spine_check();
  endtask

  // ============================================================
  // Run apb_protocol
  // ============================================================
  // Every access that reaches clk waits at least for the two synchronizer edges of the
  // acknowledge. A refusal during a step must not wait for the step.
  localparam int CROSSING_WAITS = 2;
  localparam int REFUSAL_WAITS  = 8;

  int unsigned crossing_waits_min = '1;
  int unsigned crossing_waits_max = 0;

  task automatic crossing_check(string what);
    if (apb_last_waits < CROSSING_WAITS)
      fail($sformatf("%s: %0d wait states, at least %0d expected", what, apb_last_waits,
                     CROSSING_WAITS));
    if (apb_last_waits < crossing_waits_min) crossing_waits_min = apb_last_waits;
    if (apb_last_waits > crossing_waits_max) crossing_waits_max = apb_last_waits;
  endtask

  task automatic refused_window(bit write, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    apb_access(write, REG_WIN_DATA, wdata, rdata, error, aborted);
    if (error !== 1'b1)
      fail($sformatf("window %s during a step not refused", write ? "write" : "read"));
    if (apb_last_waits > REFUSAL_WAITS)
      fail($sformatf("window refusal took %0d wait states", apb_last_waits));
  endtask

  // A master that breaks the protocol. The port checks stay on, since no pready may come while
  // psel is low or in a setup phase, and the bench never drops psel in a cycle in which pready is
  // already high.
  task automatic apb_protocol_breaks();
    logic [31:0] data, value, expected, mask;
    logic [15:0] entry;
    bit          completed;
    int          dropped;
    outcome_t    outcome;

    // access phases without a setup phase, from idle and right after a completion
    entry = TREG_TABLE + 16'h40 * 3 + 16'd30;
    window_point(2, 0, entry);
    apb_stray(1, REG_STEP, 32'h0000_0BAD);
    apb_stray(1, REG_WIN_DATA, 32'h0BAD_0001);
    apb_stray(0, REG_WIN_DATA, 32'h0);
    apb_stray(1, REG_WIN_ADDR, 32'h0001_0000);
    apb_stray(1, REG_CTRL, 32'h0000_0000);
    apb_read_check(REG_STEP, data);
    apb_read_check(REG_WIN_ADDR, data);
    apb_read_check(REG_CTRL, data);
    // A read of DROPS without a setup phase is not taken, so it does not restart the count.
    apb_write_check(REG_DROPS, 32'h0000_0007);
    apb_stray(1, REG_DROPS, 32'h0000_0BAD);
    apb_stray(0, REG_DROPS, 32'h0);
    apb_read_check(REG_WIN_DATA, data);
    apb_stray(1, REG_WIN_DATA, 32'h0BAD_0002);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_WIN_ADDR, data);

    // psel dropped before pready
    // Window writes dropped after 0 to 7 access cycles, each followed one idle cycle later by a
    // WIN_ADDR read that the slave takes once it has finished the dropped write.
    dropped = 0;
    entry   = TREG_TABLE + 16'h40 * 1 + 16'd40;
    window_point(3, 0, entry);
    for (int cycles = 0; cycles < 8; cycles++) begin
      value = 32'h0D00_0000 + 32'(cycles);
      apb_drop(1, REG_WIN_DATA, value, cycles, completed);
      outcome = model.apb_write(REG_WIN_DATA, value, 0, tile_busy);
      if (completed) check_outcome("window write completed before its drop", outcome, apb_error_q);
      else           dropped++;
      apb_read_check(REG_WIN_ADDR, data);
    end
    for (int k = 0; k < 8; k++) tile_read(3, entry + 16'(k), data);

    // register write, window read, DROPS write and DROPS read dropped
    apb_drop(1, REG_STEP, 32'h0000_0123, 1, completed);
    void'(model.apb_write(REG_STEP, 32'h0000_0123, 0, tile_busy));
    apb_read_check(REG_STEP, data);
    window_point(3, 0, entry);
    apb_drop(0, REG_WIN_DATA, 32'h0, 2, completed);
    void'(model.apb_read(REG_WIN_DATA, status_bits(), tile_busy, expected, mask));
    apb_write_check(REG_WIN_DATA, 32'h0E00_0001);
    apb_read_check(REG_WIN_ADDR, data);
    tile_read(3, entry + 16'd1, data);
    apb_drop(1, REG_DROPS, 32'h0000_0009, 1, completed);
    void'(model.apb_write(REG_DROPS, 32'h0000_0009, 0, tile_busy));
    repeat (12) @(posedge pclk);
    apb_read_check(REG_DROPS, data);
    // The dropped read is done once, so it restarts the count and its value is lost.
    apb_write_check(REG_DROPS, 32'h0000_000B);
    apb_drop(0, REG_DROPS, 32'h0, 1, completed);
    void'(model.apb_read(REG_DROPS, status_bits(), tile_busy, expected, mask));
    repeat (12) @(posedge pclk);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_ID, data);

    // back-to-back window write dropped after its setup phase
    // It is taken while the previous acknowledge is still high, and the request goes to clk one
    // cycle later, after the bus has changed.
    window_point(3, 0, entry + 16'd8);
    apb_drop(1, REG_WIN_DATA, 32'h0E00_0002, 0, completed);
    void'(model.apb_write(REG_WIN_DATA, 32'h0E00_0002, 0, tile_busy));
    apb_read_check(REG_WIN_ADDR, data);
    apb_read_check(REG_STEP, data);
    tile_read(3, entry + 16'd8, data);
    $display("apb_protocol: %0d of 8 window writes dropped before pready", dropped);
  endtask

  task automatic test_apb_protocol();
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int unsigned setups_before, joined_before;
    logic [15:0] entry;
    logic [15:0] clearing_writes [4] = '{REG_STEP, REG_WIN_ADDR, REG_CTRL, REG_DROPS};

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'h21);

    // back-to-back transfers with psel held high
    // Entries 10 to 13 of lane 2 of tile 1 take two writes, the loaded entry 12 is read, and
    // entry 13 is written after three register accesses. WIN_ADDR must show one increment for
    // each of the four window accesses.
    entry = TREG_TABLE + 16'h40 * 2 + 16'd10;
    window_point(1, 0, entry);
    repeat (2) @(posedge pclk);
    setups_before = apb_setups;
    joined_before = apb_joined;
    apb_write_check(REG_WIN_DATA, 32'h0123_4567);
    apb_write_check(REG_WIN_DATA, 32'h0765_4321);
    apb_read_check(REG_WIN_DATA, data);
    apb_write_check(REG_DROPS, 32'h0000_0005);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_ID, data);
    apb_write_check(REG_WIN_DATA, 32'h0ABC_DEF0);
    apb_read_check(REG_WIN_ADDR, data);
    apb_write_check(REG_STEP, 32'h0000_0010);
    apb_read_check(REG_STEP, data);
    apb_write_check(REG_ID, 32'h0000_0001);
    apb_read_check(16'h0040, data);
    apb_write_check(REG_WIN_ADDR, {13'h0, 1'b0, 2'd1, entry});
    for (int k = 0; k < 4; k++) apb_read_check(REG_WIN_DATA, data);
    apb_read_check(REG_WIN_ADDR, data);
    if (apb_setups - setups_before != 18 || apb_joined - joined_before != 17)
      fail($sformatf("back-to-back burst: %0d setups, %0d after a completion, expected 18 and 17",
                     apb_setups - setups_before, apb_joined - joined_before));

    // wait states of accesses that cross to clk
    repeat (2) @(posedge pclk);
    apb_read_check(REG_ID, data);
    crossing_check("ID read");
    repeat (3) @(posedge pclk);
    apb_write_check(REG_CTRL, 32'h21);
    crossing_check("CTRL write");
    apb_read_check(REG_CTRL, data);
    crossing_check("CTRL read behind a write");
    tile_read(3, TREG_TABLE + 16'd40, data);
    crossing_check("tile table read");
    broadcast_write(TREG_FILL_LO, 32'h0000_1111);
    crossing_check("broadcast write");
    tile_read(0, TREG_FILL_LO, data);
    crossing_check("tile register read");
    $display("apb_protocol: %0d to %0d wait states on accesses that cross to clk",
             crossing_waits_min, crossing_waits_max);

    // window accesses during a step, refused without a tile access
    window_point(2, 0, TREG_TABLE + 16'h40 + 16'd20);
    fork
      run_step();
      begin
        repeat (STEP_REQ_TO_STAMP + 40) @(posedge clk);
        apb_read_check(REG_STATUS, data);
        if (data[2] !== 1'b1) fail("STATUS.BUSY clear early in the step");
        refused_window(1, 32'h0FFF_FFFF);
        refused_window(0, 32'h0);
        apb_read_check(REG_ID, data);
        refused_window(1, 32'h0000_0000);
        apb_read_check(REG_WIN_ADDR, data);
        apb_read_check(REG_STATUS, data);
        if (data[2] !== 1'b1) fail("STATUS.BUSY clear before the refused accesses ended");
      end
    join
    apb_read_check(REG_WIN_DATA, data);
    apb_read_check(REG_WIN_ADDR, data);
    apb_protocol_breaks();

    // immediate errors during a core reset, answered in the first access cycle
    repeat (2) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (4) @(posedge pclk);
    for (int k = 0; k < 4; k++) begin
      apb_access(k % 2, k < 2 ? REG_CTRL : REG_WIN_DATA, 32'h0, data, error, aborted);
      if (error !== 1'b1) fail("APB access during a core reset not refused");
      if (apb_last_waits != 0)
        fail($sformatf("refusal during a core reset took %0d wait states", apb_last_waits));
    end
    @(negedge clk);
    rst_n = 1'b1;

    // the same during ring clearing, without effect
    repeat (4) @(posedge pclk);
    if (core != CORE_CLEARING) fail("ring clearing not seen after the core reset");
    foreach (clearing_writes[k]) begin
      apb_access(1, clearing_writes[k], 32'h0000_0051, data, error, aborted);
      if (error !== 1'b1 || apb_last_waits != 0)
        fail($sformatf("write %h during ring clearing: apb_pslverr %b after %0d wait states",
                       clearing_writes[k], error, apb_last_waits));
    end
    if (core != CORE_CLEARING) fail("ring clearing over before its refusals were checked");
    wait_core_ready();
    spine_check();
    apb_read_check(REG_WIN_ADDR, data);
  endtask

  // ============================================================
  // Run backpressure
  // ============================================================
  task automatic test_backpressure();
    logic [31:0] data;
    logic        error;

    bring_up();
    load_table();
    load_params(0);
    fill_tile(0, make_state(millivolts(10.0), 0, 0, 0, 0));
    fill_tile(1, rest_state(1));
    fill_tile(2, rest_state(2));
    fill_tile(3, make_state(millivolts(-20.0), 100, 0, 0, 3));
    wait_fill();
    apb_write_check(REG_CTRL, 32'h81);

    // every neuron of tiles 0 and 3 fires while egress_ready toggles
    egress_ready_percent = 50;
    run_step(40000);
    egress_ready_percent = 30;
    for (int neuron = 0; neuron < 64; neuron++)
      send_events('{make_event(1, neuron * 3, 0, 1, 16'hFFFF), make_event(2, neuron * 5, 0, 1, 16'hFFFF)});
    fork
      run_step(40000);
      begin
        repeat (100) @(posedge clk);
        egress_ready_percent = 0;
        repeat (300) @(posedge clk);
        egress_ready_percent = 30;
      end
    join
    egress_ready_percent = 100;

    // lanes that waited count at least the uncontended cycles
    for (int tile = 0; tile < TILES; tile++) begin
      tile_peek(tile, UPDATE_CYCLES_ADDR, data, error);
      if (error !== 1'b0 || data < model.update_cycles[tile])
        fail($sformatf("tile %0d UPDATE_CYCLES %0d, expected at least %0d", tile, data,
                       model.update_cycles[tile]));
      model.update_cycles[tile] = data;
    end
    for (int tile = 0; tile < TILES; tile++) begin
      tile_read(tile, TREG_RING_SAT, data);
      tile_read(tile, TREG_COND_SAT, data);
      state_check(tile, 0);
      state_check(tile, 1023);
      state_check(tile, 15 * tile + 6);
    end
    run_step();
  endtask

  // ============================================================
  // Run hazards
  // ============================================================
  // One event a lane for the four lanes of two tiles. A lane's events alternate between the
  // excitatory and the inhibitory word of one group, which share a bank, so every event finds
  // its word in flight and the bank takes a write in every cycle. The tiles change every 64
  // beats and the group (0, on bank 0, or 1, on bank 1) every 128, and field 4 is left out.
  function automatic logic [255:0] bank_stream_beat(int beat, int delay);
    logic [255:0] data;
    int           tile, index;
    for (int k = 0; k < 8; k++) begin
      tile  = 2 * ((beat / 64) % 2) + k / LANES;
      index = 8 * ((beat / 128) % 2) + (beat / 2) % 7;
      if (index % 8 >= 4) index++;
      data[32*k +: 32] = make_event(tile, index * LANES + k % LANES, beat % 2, delay, 16'h0001);
    end
    return data;
  endfunction

  // In lane 0 of a tile, A and A2 share a bank-0 word, B and C a bank-1 word, and D is another
  // bank-1 word.
  task automatic test_hazards();
    int          a, a2, b, c, d;
    int          slot;
    logic [31:0] data;
    logic [31:0] events [$];

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'h91);
    a  = 0 * LANES;
    a2 = 5 * LANES;
    b  = 8 * LANES;
    c  = 13 * LANES;
    d  = 24 * LANES;

    // patterns inside one beat, tile 0
    send_events('{make_event(0, a, 0, 1, 16'h0101), make_event(0, a, 0, 1, 16'h0202)});
    send_events('{make_event(0, a, 0, 1, 16'h0404), make_event(0, b, 0, 1, 16'h0808),
                  make_event(0, a, 0, 1, 16'h1010)});
    send_events('{make_event(0, a, 0, 1, 16'h2020), make_event(0, b, 0, 1, 16'h0001),
                  make_event(0, c, 0, 1, 16'h0002), make_event(0, a2, 0, 1, 16'h0004)});
    send_events('{make_event(0, a2, 0, 1, 16'h0008), make_event(0, d, 0, 1, 16'h0010),
                  make_event(0, c, 0, 1, 16'h0020), make_event(0, a, 0, 1, 16'h0040)});

    // the same patterns in back-to-back beats, tile 1
    send_events('{make_event(1, a, 0, 1, 16'h0101)});
    send_events('{make_event(1, a, 0, 1, 16'h0202)});
    send_events('{make_event(1, a, 0, 1, 16'h0404)});
    send_events('{make_event(1, b, 0, 1, 16'h0808)});
    send_events('{make_event(1, a, 0, 1, 16'h1010)});
    send_events('{make_event(1, a, 0, 1, 16'h2020)});
    send_events('{make_event(1, b, 0, 1, 16'h0001)});
    send_events('{make_event(1, c, 0, 1, 16'h0002)});
    send_events('{make_event(1, a2, 0, 1, 16'h0004)});

    // alternating receptors in tile 2, a saturating pair in tile 3
    send_events('{make_event(2, a, 0, 2, 16'h3000), make_event(2, a, 1, 2, 16'h0300),
                  make_event(2, a, 0, 2, 16'h0030), make_event(2, a, 1, 2, 16'h0003)});
    send_events('{make_event(3, b, 0, 1, 16'hF000)});
    send_events('{make_event(3, b, 0, 1, 16'h2000)});
    send_events('{make_event(3, b, 0, 1, 16'h0001)});
    repeat (32) @(posedge clk);

    for (int tile = 0; tile < 2; tile++) begin
      ring_word_check(tile, a, 0, 1);
      ring_word_check(tile, b, 0, 1);
      ring_word_check(tile, d, 0, 1);
    end
    ring_word_check(2, a, 0, 2);
    ring_word_check(2, a, 1, 2);
    ring_check(3, b, 0, 1);
    tile_read(3, TREG_RING_SAT, data);

    // events into slot 2 while the lanes read slot 1
    for (int tile = 0; tile < TILES; tile++) begin
      watch(tile, 0);
      watch(tile, 5 * LANES);
      watch(tile, 8 * LANES);
      watch(tile, 13 * LANES);
    end
    fork
      run_step();
      begin
        repeat (STEP_REQ_TO_STAMP + 2) @(posedge clk);
        for (int beat = 0; beat < 24; beat++)
          send_events('{make_event(0, (beat % 16) * LANES, 0, 1, 16'h0100),
                        make_event(0, (beat % 16) * LANES, 1, 1, 16'h0011),
                        make_event(1, (beat % 16) * LANES + 1, 0, 2, 16'h0100),
                        make_event(1, (beat % 16) * LANES, 0, 1, 16'h0022)});
      end
    join
    watched_check();

    // cleared words read zero, new words hold the sums
    for (int tile = 0; tile < 2; tile++) begin
      ring_word_check(tile, a, 0, 1);
      ring_word_check(tile, b, 0, 1);
      ring_word_check(tile, d, 0, 1);
    end
    ring_word_check(3, b, 0, 1);
    ring_word_check(0, a, 0, 2);
    ring_word_check(0, a, 1, 2);
    ring_word_check(0, b, 0, 2);
    ring_word_check(1, a, 0, 2);
    ring_word_check(1, 1, 0, 3);
    run_step();
    run_step();
    watched_check();
    ring_word_check(2, a, 0, 2);
    ring_word_check(0, a, 0, 2);
    ring_word_check(1, 1, 0, 3);
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);

    // delayed writes in every lane
    // Field 4 of the four words holds bit 12 while the other fields take events through a step,
    // so that writes of the words meet the lane's fetches and wait for the bank port.
    slot = (int'(model.step) + 2) % SLOTS;
    for (int tile = 0; tile < TILES; tile++)
      for (int receptor = 0; receptor < 2; receptor++) begin
        events.delete();
        for (int lane = 0; lane < LANES; lane++) begin
          events.push_back(make_event(tile, 4 * LANES + lane, receptor, 2, 16'h1000));
          events.push_back(make_event(tile, 12 * LANES + lane, receptor, 2, 16'h1000));
        end
        send_events(events);
      end
    fork
      run_step();
      begin
        repeat (STEP_REQ_TO_STAMP + 2) @(posedge clk);
        for (int beat = 0; beat < 448; beat++) send_beat(8'hFF, bank_stream_beat(beat, 1));
      end
    join

    // ring reads while the delivery is busy
    traffic_on = 1;
    fork
      for (int beat = 0; traffic_on; beat++) send_beat(8'hFF, bank_stream_beat(beat, 2));
      begin
        for (int tile = 0; tile < TILES; tile++)
          for (int lane = 0; lane < LANES; lane++)
            for (int receptor = 0; receptor < 2; receptor++) begin
              ring_check(tile, 4 * LANES + lane, receptor, slot);
              ring_check(tile, 12 * LANES + lane, receptor, slot);
            end
        traffic_on = 0;
      end
    join
    repeat (32) @(posedge clk);
    for (int tile = 0; tile < TILES; tile++) ring_word_check(tile, 3, 0, (slot + 1) % SLOTS);
    run_step();
    run_step();
    watched_check();
  endtask

  // ============================================================
  // Run uneven_beats
  // ============================================================
  // Eight events of one beat for one tile, spread or on one lane, no field twice.
  function automatic logic [255:0] tile_beat(int tile, int lane, int serial);
    logic [255:0] data;
    int           neuron;
    for (int k = 0; k < 8; k++) begin
      neuron = (lane < 0) ? ((serial * 8 + k) % TILE_NEURONS)
                          : (((serial * 8 + k) % LANE_DEPTH) * LANES + lane);
      data[32*k +: 32] = make_event(tile, neuron, (serial / 32) % 2, 1 + (serial / 64) % 7,
                                    (k == serial % 8) ? 16'hF000 : 16'(16'h0100 + serial));
    end
    return data;
  endfunction

  task automatic test_uneven_beats();
    logic [255:0] data;
    logic [31:0]  word;
    logic [31:0]  probes [$];
    logic [31:0]  events [$];
    int           waited;
    int           serial;

    bring_up();
    standard_setup(4'h9, 0);
    serial = 0;

    // single uneven beats into empty queues go at once
    for (int tile = 0; tile < TILES; tile++) begin
      data = tile_beat(tile, -1, serial++);
      probes.push_back(data[31:0]);
      send_beat(8'hFF, data);
      if (beat_wait != 0) fail("uneven beat into empty queues not accepted at once");
      repeat (20) @(posedge clk);
    end

    // one tile a beat in rotation stays within every queue's drain rate
    for (int beat = 0; beat < 64; beat++) begin
      data = tile_beat(beat % TILES, -1, serial++);
      if (beat % 9 == 0) probes.push_back(data[32 * (beat % 8) +: 32]);
      send_beat(8'hFF, data);
      if (beat_wait != 0) fail($sformatf("rotating uneven beat %0d stalled", beat));
    end

    // sustained beats to one lane and to one tile stall and lose nothing
    for (int beat = 0; beat < 12; beat++) begin
      data = tile_beat(1, 3, serial++);
      if (beat % 4 == 0) probes.push_back(data[32 * (beat % 8) +: 32]);
      send_beat(8'hFF, data);
    end
    for (int beat = 0; beat < 12; beat++) begin
      data = tile_beat(2, -1, serial++);
      if (beat % 4 == 1) probes.push_back(data[32 * (beat % 8) +: 32]);
      send_beat(8'hFF, data);
    end
    waited = 0;
    while (ingress_ready !== 1'b1 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (ingress_ready !== 1'b1) fail("ingress_ready did not return after the queues drained");
    repeat (64) @(posedge clk);

    foreach (probes[i])
      ring_word_check(int'(probes[i][EV_TILE_LSB +: 2]), int'(probes[i][EV_NEURON_LSB +: 10]),
                      int'(probes[i][EV_RECEPTOR_BIT]),
                      (int'(model.step) + int'(probes[i][EV_DELAY_LSB +: 3])) % SLOTS);
    for (int tile = 0; tile < TILES; tile++) tile_read(tile, TREG_RING_SAT, word);

    // three and four events for one lane in one beat
    // Each beat finds its lane queue empty, so the head takes one event and two or three are
    // stored behind it.
    for (int size = 3; size <= 4; size++) begin
      for (int target = 0; target < TILES * LANES; target++) begin
        events.delete();
        for (int k = 0; k < size; k++)
          events.push_back(make_event(target / LANES, (236 + 4 * size + k) * LANES + target % LANES,
                                      1, 6, 16'(16'h0010 * (k + 1))));
        send_events(events);
      end
      repeat (16) @(posedge clk);
    end
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++)
        ring_word_check(tile, 248 * LANES + lane, 1, (int'(model.step) + 6) % SLOTS);

    for (int tile = 0; tile < TILES; tile++) begin
      watch(tile, 3);
      watch(tile, 100 * LANES + 3);
      watch(tile, 600);
    end
    for (int step = 0; step < 3; step++) run_step();
    watched_check();
    spine_check();
  endtask

  // ============================================================
  // Run window_rules
  // ============================================================
  // An access while the lanes update is either refused or held until they are idle.
  int held_count    = 0;
  int refused_count = 0;

  task automatic step_window_write(int tile, logic [15:0] addr, logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    bit          aborted;
    bit          idle [TILES];
    window_point(tile, 0, addr);
    apb_access(1, REG_WIN_DATA, wdata, rdata, error, aborted);
    for (int other = 0; other < TILES; other++) idle[other] = 0;
    if (error === 1'b1) begin
      refused_count++;
      apb_read_check(REG_WIN_ADDR, rdata);
    end else if (error === 1'b0) begin
      held_count++;
      void'(model.apb_write(REG_WIN_DATA, wdata, 0, idle));
      if (addr == TREG_COMMAND && wdata[0]) tile_busy[tile] = 1;
    end else begin
      fail("apb_pslverr unknown");
    end
  endtask

  task automatic step_window_read(int tile, logic [15:0] addr);
    logic [31:0] rdata, expected, mask;
    logic        error;
    bit          aborted;
    bit          idle [TILES];
    window_point(tile, 0, addr);
    apb_access(0, REG_WIN_DATA, 32'h0, rdata, error, aborted);
    for (int other = 0; other < TILES; other++) idle[other] = 0;
    if (error === 1'b1) begin
      refused_count++;
      apb_read_check(REG_WIN_ADDR, rdata);
    end else begin
      held_count++;
      void'(model.apb_read(REG_WIN_DATA, 4'h0, idle, expected, mask));
      if (((rdata ^ expected) & mask) !== 32'h0)
        fail($sformatf("held window read %h: %h, expected %h", addr, rdata, expected));
    end
  endtask

  task automatic test_window_rules();
    logic [31:0] data;
    logic        error;
    logic [15:0] unmapped_apb [$];
    logic [15:0] unmapped_tile [$];

    bring_up();
    load_table();
    load_params(0);

    // refusals while the lanes fill, two accesses at a time within the 256 fill cycles
    fill_all(rest_state(2));
    tile_peek(3, TREG_STATUS, data, error);
    if (data[1] !== 1'b1) fail("tile STATUS.BUSY clear during FILL");
    tile_read(0, state_addr(12, 0), data);
    wait_fill();
    fill_all(rest_state(2));
    tile_write(1, TREG_PARAMS + 16'h20 + 16'(PARAM_V_THRESH), 32'h0000_1234);
    tile_write(2, TREG_RING_SAT, 32'h0000_0055);
    wait_fill();
    // a broadcast write that one filling tile refuses reaches the others
    fill_tile(3, rest_state(3));
    broadcast_write(TREG_PARAMS + 16'h30 + 16'(PARAM_T_REFR), 32'h0000_0003);
    tile_write(3, TREG_TABLE + 16'd5, 32'h0000_4444);
    wait_fill();
    fill_tile(3, rest_state(3));
    tile_write(3, TREG_COMMAND, 32'h1);
    wait_fill();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_read(tile, TREG_STATUS, data);
      tile_read(tile, TREG_FILL_LO, data);
      tile_read(tile, TREG_FILL_HI, data);
      tile_read(tile, TREG_PARAMS + 16'h30 + 16'(PARAM_T_REFR), data);
    end
    tile_read(1, TREG_PARAMS + 16'h20 + 16'(PARAM_V_THRESH), data);
    tile_read(2, TREG_RING_SAT, data);
    tile_read(3, TREG_TABLE + 16'd5, data);
    state_check(0, 12);
    state_check(3, 12);

    // APB map
    apb_read_check(REG_ID, data);
    apb_write_check(REG_ID, 32'h1234_5678);
    apb_read_check(REG_ID, data);
    apb_write_check(REG_CTRL, 32'hFFFF_FFFE);
    apb_read_check(REG_CTRL, data);
    apb_write_check(REG_WIN_ADDR, 32'hFFFF_FFFF);
    apb_read_check(REG_WIN_ADDR, data);
    unmapped_apb = '{16'h0006, 16'h0014, 16'h0018, 16'h001C, 16'h0028, 16'h0040, 16'h0100,
                     16'h8000, 16'hFFFC};
    foreach (unmapped_apb[i]) begin
      apb_read_check(unmapped_apb[i], data);
      apb_write_check(unmapped_apb[i], 32'hFFFF_FFFF);
    end
    spine_check();
    apb_write_check(REG_CTRL, 32'hA1);
    apb_read_check(REG_STATUS, data);

    // tile map holes, WIN_ADDR advancing on refusals and wrapping in 16 bits
    unmapped_tile = '{16'h0007, 16'h003F, 16'h004B, 16'h005F, 16'h0080, 16'h0800,
                      16'(16'h1000 + 16'h200 * LANES), 16'(16'h2000 + 16'h40 * LANES), 16'h2440,
                      16'h3000, 16'(16'h4000 + 16'h800 * LANES), 16'h8000, 16'hFFFE};
    foreach (unmapped_tile[i]) begin
      tile_read(i % TILES, unmapped_tile[i], data);
      tile_write((i + 1) % TILES, unmapped_tile[i], 32'hFFFF_FFFF);
    end
    apb_read_check(REG_WIN_ADDR, data);
    tile_read(2, 16'hFFFF, data);
    apb_read_check(REG_WIN_ADDR, data);
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);

    // broadcast read
    window_point(0, 1, TREG_PARAMS);
    apb_read_check(REG_WIN_DATA, data);
    model.win_addr = 32'hFFFF_FFFF;

    // DROPS counting, replacement and saturation, each read followed by a second one that shows
    // whether the first restarted the count
    send_events('{make_event(0, 1, 0, 0, 16'h1), make_event(1, 2, 0, 3, 16'h1),
                  make_event(2, 3, 1, 0, 16'h1), make_event(3, 4, 0, 0, 16'h1)});
    repeat (16) @(posedge clk);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_DROPS, data);
    apb_write_check(REG_DROPS, 32'hFFFF_FFFD);
    send_events('{make_event(0, 1, 0, 0, 16'h1), make_event(1, 2, 0, 0, 16'h1),
                  make_event(2, 3, 1, 0, 16'h1), make_event(3, 4, 0, 0, 16'h1),
                  make_event(3, 5, 0, 0, 16'h1)});
    repeat (16) @(posedge clk);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_DROPS, data);
    apb_write_check(REG_DROPS, 32'h7);
    apb_read_check(REG_DROPS, data);
    apb_read_check(REG_DROPS, data);

    // counters take a written value and count on from it
    broadcast_write(UPDATE_CYCLES_ADDR, 32'h0001_0000);
    tile_write(1, TREG_COND_SAT, 32'h0000_0100);

    // step number wrap
    apb_write_check(REG_STEP, 32'hFFFF_FFFE);
    apb_read_check(REG_STEP, data);
    watch(0, 44);
    watch(1, 45);
    watch(2, 46);
    watch(3, 47);
    send_events('{marker_event(0, 44), make_event(1, 45, 0, 2, 16'hFFFF),
                  make_event(2, 46, 0, 3, 16'hFFFF), make_event(3, 47, 0, 7, 16'hFFFF)});
    repeat (3) begin
      run_step();
      apb_read_check(REG_STEP, data);
    end
    watched_check();

    // accesses while the lanes update
    held_count    = 0;
    refused_count = 0;
    fork
      run_step();
      begin
        repeat (STEP_REQ_TO_STAMP + 40) @(posedge clk);
        apb_read_check(REG_STATUS, data);
        apb_write_check(REG_STEP, 32'h0000_0100);
        apb_read_check(REG_STEP, data);
        step_window_write(0, state_addr(900, 0), 32'hDEAD_BEEF);
        step_window_write(0, state_addr(900, 1), 32'h0000_0BAD);
        step_window_write(1, TREG_TABLE + 16'd9, 32'h0ABC_DEF0);
        step_window_write(2, TREG_PARAMS + 16'(PARAM_V_RESET), 32'h0000_0000);
        step_window_write(2, TREG_COND_SAT, 32'h0000_0077);
        step_window_write(3, TREG_COMMAND, 32'h1);
        step_window_read(1, ring_addr(45, 0, 0));
      end
    join
    $display("window accesses during a step: %0d refused, %0d held", refused_count, held_count);
    wait_fill();
    state_check(0, 900);
    tile_read(1, TREG_TABLE + 16'd9, data);
    tile_read(2, TREG_PARAMS + 16'(PARAM_V_RESET), data);
    tile_read(2, TREG_COND_SAT, data);
    state_check(3, 500);

    // table reads racing a step request
    // The request comes one core cycle later each time, so that some request is taken between
    // the spine's decode of the read and its issue.
    held_count    = 0;
    refused_count = 0;
    for (int offset = 0; offset < 16; offset++) begin
      window_point(2, 0, TREG_TABLE + 16'h40 + 16'(offset));
      fork
        step_window_read(2, TREG_TABLE + 16'h40 + 16'(offset));
        begin
          wait (apb_penable === 1'b0);
          wait (apb_penable === 1'b1);
          repeat (offset) @(posedge clk);
          run_step();
        end
      join
    end
    $display("table reads racing a step request: %0d refused, %0d held", refused_count, held_count);

    // RUN cleared during a step
    fork
      run_step();
      begin
        repeat (STEP_REQ_TO_STAMP + 100) @(posedge clk);
        apb_write_check(REG_CTRL, 32'hA0);
      end
    join
    apb_read_check(REG_STATUS, data);
    expect_ignored_request(64);
    apb_write_check(REG_CTRL, 32'hA1);
    repeat (32) @(posedge clk);
    if (step_ack !== 1'b0) fail("step_ack for a request raised before RUN was set");
    step_req_next = 1'b0;
    repeat (4) @(posedge clk);
    apb_read_check(REG_STATUS, data);
    run_step();
    watched_check();
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);
    spine_check();
  endtask

  // ============================================================
  // Run latency
  // ============================================================
  // Indexes issue two cycles apart and a spike reaches the egress register 1 to 6 edges
  // after its threshold register, so two uncontended spikes differ by 2 (i - j) +- 5.
  localparam int SPIKE_SPREAD = 5;

  task automatic spacing_check(string what, logic [31:0] first, logic [31:0] second, int expected);
    int apart;
    if (!spike_edge.exists(first) || !spike_edge.exists(second)) begin
      fail($sformatf("%s: spike not seen", what));
      return;
    end
    apart = int'(spike_edge[second]) - int'(spike_edge[first]);
    $display("latency: %s, %0d cycles apart (schedule %0d)", what, apart, expected);
    if (apart < expected - SPIKE_SPREAD || apart > expected + SPIKE_SPREAD)
      fail($sformatf("%s: %0d cycles apart, expected %0d +- %0d", what, apart, expected,
                     SPIKE_SPREAD));
  endtask

  function automatic logic [31:0] spike_word(int tile, int neuron);
    return {model.step, model.ctrl[7:4], 2'(tile), 10'(neuron)};
  endfunction

  task automatic test_latency();
    int unsigned first_spike;

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'hB1);

    // single spikes at known indexes
    send_events('{marker_event(0, 0), marker_event(0, 1 * LANES), marker_event(0, 8 * LANES),
                  marker_event(1, 37 * LANES + 1), marker_event(2, 37 * LANES + 2 % LANES),
                  marker_event(3, TILE_USED - 1)});
    repeat (16) @(posedge clk);
    step_req_next = 1'b1;
    repeat (STEP_REQ_TO_STAMP - 1) @(posedge clk);
    send_events('{marker_event(1, 120 * LANES + 1)});
    if (beat_wait != 0) fail("beat at the last old-step edge not accepted at once");
    send_events('{marker_event(2, 121 * LANES + 2 % LANES)});
    if (beat_wait != 0) fail("beat at the stamping edge not accepted at once");
    step_complete(STEP_TIMEOUT);

    spacing_check("index 0 to 1 of one lane", spike_word(0, 0), spike_word(0, 1 * LANES), 2);
    spacing_check("index 0 to 8 across a ring group", spike_word(0, 0), spike_word(0, 8 * LANES), 16);
    spacing_check("index 37 of two tiles", spike_word(1, 37 * LANES + 1),
                  spike_word(2, 37 * LANES + 2 % LANES), 0);
    spacing_check($sformatf("index 0 to %0d", LANE_SLOTS - 1), spike_word(0, 0), spike_word(3, TILE_USED - 1),
                  2 * (LANE_SLOTS - 1));
    spacing_check("event accepted at the last old-step edge", spike_word(0, 0),
                  spike_word(1, 120 * LANES + 1), 240);
    if (spike_edge.exists(spike_word(2, 121 * LANES + 2 % LANES)))
      fail("event accepted at the stamping edge acted in the old step");
    first_spike = spike_edge.exists(spike_word(0, 0)) ? spike_edge[spike_word(0, 0)] : 0;
    if (ack_edges[ack_edges.size() - 1] <= last_spike_edge)
      fail("step_ack not after the last spike");
    $display("latency: request to first spike %0d cycles, last spike to step_ack %0d cycles",
             first_spike - req_edges[req_edges.size() - 1],
             ack_edges[ack_edges.size() - 1] - last_spike_edge);
    $display("latency: request to step_ack %0d cycles",
             ack_edges[ack_edges.size() - 1] - req_edges[req_edges.size() - 1]);

    // the event stamped with the new step acts one step later
    run_step();
    if (!spike_edge.exists(spike_word(2, 121 * LANES + 2 % LANES)))
      fail("event accepted at the stamping edge did not act in the next step");
    state_check(1, 120 * LANES + 1);
    state_check(2, 121 * LANES + 2 % LANES);
  endtask

  // ============================================================
  // Run lane_cadence
  // ============================================================
  // A step lasts its index slots, two cycles each, and a fixed part from the request edge to the
  // lanes' first slot and from the last slot to the acknowledge edge. The fixed part was measured
  // once at LANES = 4 with lanes that never pause (547 - 2 x 256 edges), and it holds at every
  // LANES. step_ack also waits for the step's spikes, and it comes two edges after the last one
  // leaves at the earliest, so a spike of one of the last indexes can make a step a little longer
  // without any pause.
  localparam int STEP_OVERHEAD   = 35;
  localparam int SPIKE_ACK_EDGES = 2;
  localparam int PAUSE_CYCLES    = 300;

  typedef struct {
    int length;
    int growth;
    int first_spike;
    int last_spike;
  } cadence_t;

  // One step with its length, the growth of the tile's UPDATE_CYCLES and the egress edges of its
  // first and last spikes, counted from the request edge. The length must follow from the growth
  // and the last spike.
  task automatic cadence_step(input string what, input int tile, output cadence_t result);
    logic [31:0] first_count, last_count;
    logic        error;
    int          request, expected;

    tile_peek(tile, UPDATE_CYCLES_ADDR, first_count, error);
    run_step();
    tile_peek(tile, UPDATE_CYCLES_ADDR, last_count, error);
    model.update_cycles[tile] = last_count;

    request            = int'(req_edges[req_edges.size() - 1]);
    result.length      = int'(ack_edges[ack_edges.size() - 1]) - request;
    result.growth      = int'(last_count - first_count);
    result.first_spike = 0;
    result.last_spike  = 0;
    foreach (spike_edge[word]) begin
      if (result.first_spike == 0 || int'(spike_edge[word]) - request < result.first_spike)
        result.first_spike = int'(spike_edge[word]) - request;
      if (int'(spike_edge[word]) - request > result.last_spike)
        result.last_spike = int'(spike_edge[word]) - request;
    end
    $display("lane_cadence: %s, step of %0d edges, UPDATE_CYCLES grew by %0d, %0d spikes from edge %0d to %0d",
             what, result.length, result.growth, spike_seen.num(), result.first_spike,
             result.last_spike);

    expected = result.growth + STEP_OVERHEAD;
    if (spike_seen.num() != 0 && result.last_spike + SPIKE_ACK_EDGES > expected)
      expected = result.last_spike + SPIKE_ACK_EDGES;
    if (result.length != expected)
      fail($sformatf("%s: step of %0d edges, expected %0d from an UPDATE_CYCLES growth of %0d and the last spike at edge %0d",
                     what, result.length, expected, result.growth, result.last_spike));
  endtask

  // The step's spikes of one lane leave the egress two cycles apart for every index between them.
  task automatic cadence_spacing_check(string what, int tile, int lane, int stride);
    logic [31:0] word;
    int          expected, count, apart, misses, closest, farthest, last_edge, last_index;
    count    = 0;
    misses   = 0;
    closest  = 32'h7FFF_FFFF;
    farthest = 0;
    for (int index = 0; index < LANE_SLOTS; index += stride) begin
      word = spike_word(tile, index * LANES + lane);
      if (!spike_edge.exists(word)) continue;
      if (count > 0) begin
        apart    = int'(spike_edge[word]) - last_edge;
        expected = 2 * (index - last_index);
        if (apart < closest)  closest  = apart;
        if (apart > farthest) farthest = apart;
        if (apart != expected) begin
          misses++;
          if (misses <= 4)
            $display("  index %0d left %0d cycles after index %0d, expected %0d", index, apart,
                     last_index, expected);
        end
      end
      last_edge  = int'(spike_edge[word]);
      last_index = index;
      count++;
    end
    $display("lane_cadence: %s, %0d spikes %0d to %0d cycles apart, %0d off the schedule", what,
             count, closest, farthest, misses);
    if (count != (LANE_SLOTS + stride - 1) / stride)
      fail($sformatf("%s: %0d spikes, expected %0d", what, count, (LANE_SLOTS + stride - 1) / stride));
    if (misses != 0)
      fail($sformatf("%s: %0d of %0d spikes not %0d cycles after the one before", what, misses,
                     count - 1, 2 * stride));
  endtask

  // Every neuron of one lane fires, and those of the other lanes do not. The tile holds V just
  // above threshold with an inhibitory conductance that pulls V below it within the step, and the
  // lane's table entry 0, the only one that G reaches, is zero, so that V stays where it is there.
  localparam int CADENCE_LANE = 1;

  task automatic cadence_lane_fill(int tile);
    tile_write(tile, TREG_TABLE + 16'(16'h40 * CADENCE_LANE), 32'h0);
    fill_tile(tile, make_state(millivolts(-49.0), 0, 1400, 0, 0));
    wait_fill();
  endtask

  task automatic test_lane_cadence();
    cadence_t quiet, sparse, dense, paused;

    bring_up();
    light_setup(4'hD);
    $display("lane_cadence: LANES %0d, %0d index slots a lane", LANES, LANE_SLOTS);

    // no spike
    cadence_step("no spike", 0, quiet);
    if (quiet.length != 2 * LANE_SLOTS + STEP_OVERHEAD)
      fail($sformatf("step without spikes of %0d edges, expected %0d for %0d index slots",
                     quiet.length, 2 * LANE_SLOTS + STEP_OVERHEAD, LANE_SLOTS));
    if (quiet.growth != 2 * LANE_SLOTS)
      fail($sformatf("UPDATE_CYCLES grew by %0d in a step without spikes, expected %0d",
                     quiet.growth, 2 * LANE_SLOTS));

    // one spike every eight indexes of lane 0 in tile 0
    for (int index = 0; index < LANE_SLOTS; index += 8)
      state_write(0, index * LANES, make_state(millivolts(10.0), 0, 0, 0, 0));
    cadence_step("every eighth index of one lane", 0, sparse);
    cadence_spacing_check("every eighth index of one lane", 0, 0, 8);
    if (sparse.length != quiet.length)
      fail($sformatf("step with a spike every eight indexes of %0d edges, expected %0d",
                     sparse.length, quiet.length));

    // every index of one lane in tile 1
    cadence_lane_fill(1);
    cadence_step("every index of one lane", 1, dense);
    cadence_spacing_check("every index of one lane", 1, CADENCE_LANE, 1);
    if (dense.growth != 2 * LANE_SLOTS)
      fail($sformatf("UPDATE_CYCLES grew by %0d with a spike at every index, expected %0d",
                     dense.growth, 2 * LANE_SLOTS));
    if (dense.first_spike != sparse.first_spike)
      fail($sformatf("spike of index 0 at edge %0d with a spike at every index, %0d with one every eight",
                     dense.first_spike, sparse.first_spike));

    // The same with the egress stopped. The lanes pause, and UPDATE_CYCLES must count the pause,
    // which delays the last index's spike against the step before.
    cadence_lane_fill(1);
    fork
      cadence_step("every index of one lane, egress stopped", 1, paused);
      begin
        egress_ready_percent = 0;
        repeat (PAUSE_CYCLES) @(posedge clk);
        egress_ready_percent = 100;
      end
    join
    if (paused.length <= dense.length)
      fail($sformatf("lanes did not pause with the egress stopped: step of %0d edges", paused.length));
    if (paused.growth != dense.growth + paused.last_spike - dense.last_spike)
      fail($sformatf("UPDATE_CYCLES grew by %0d with the lanes paused for %0d cycles, expected %0d",
                     paused.growth, paused.last_spike - dense.last_spike,
                     dense.growth + paused.last_spike - dense.last_spike));

    tile_write(1, TREG_TABLE + 16'(16'h40 * CADENCE_LANE), table_entry(0));
    for (int tile = 0; tile < TILES; tile++) counters_check(tile);
    state_check(0, 8 * LANES);
    state_check(1, 5 * LANES + CADENCE_LANE);
    state_check(1, 5 * LANES);
    spine_check();
  endtask

  // ============================================================
  // Run drops_restart
  // ============================================================
  // A beat of one to eight events. Three in four have a delay of 0 and are dropped, and the others
  // are legal, with weights small enough that no ring field saturates.
  function automatic logic [255:0] drop_beat(output logic [7:0] keep);
    logic [255:0] data;
    int           delay;
    data = '0;
    keep = '0;
    for (int k = 0; k < 8; k++) begin
      if ($urandom_range(3) == 0) continue;
      delay            = $urandom_range(3) == 0 ? $urandom_range(7, 1) : 0;
      data[32*k +: 32] = make_event($urandom_range(TILES - 1), $urandom_range(TILE_NEURONS - 1),
                                    $urandom_range(1), delay, 16'($urandom_range(255)));
      keep[k]          = 1'b1;
    end
    if (keep == '0) begin
      data[31:0] = make_event($urandom_range(TILES - 1), $urandom_range(TILE_NEURONS - 1), 0, 0,
                              16'h1);
      keep[0]    = 1'b1;
    end
    return data;
  endfunction

  // Mostly back-to-back beats, with a short gap now and then. The first legal event of a beat
  // is kept as a probe until eight are held.
  logic [31:0] drop_probes [$];

  task automatic drop_stream();
    logic [255:0] data;
    logic [7:0]   keep;
    bit           probed;
    while (traffic_on) begin
      data   = drop_beat(keep);
      probed = 0;
      for (int k = 0; k < 8; k++)
        if (!probed && drop_probes.size() < 8 && keep[k]
            && data[32*k + EV_DELAY_LSB +: 3] != 0) begin
          drop_probes.push_back(data[32*k +: 32]);
          probed = 1;
        end
      send_beat(keep, data);
      if ($urandom_range(7) == 0) repeat ($urandom_range(4, 1)) @(posedge clk);
    end
  endtask

  // Software's way to take the count and restart it, chosen by the REV field of ID: from REV 1
  // on the read alone restarts it, and before that only a write of 0 after the read can.
  task automatic drops_sample(input logic [3:0] id_rev, output logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    bit          aborted;
    apb_access(0, REG_DROPS, 32'h0, value, error, aborted);
    check_outcome("DROPS read", OUTCOME_OK, error);
    if (id_rev == 0) begin
      apb_access(1, REG_DROPS, 32'h0, unused, error, aborted);
      check_outcome("DROPS write of 0", OUTCOME_OK, error);
    end
  endtask

  // Ingress drops events in almost every cycle while software samples and restarts the count
  // again and again. Every drop must be in exactly one sample, so the samples, with a last one
  // after the traffic, add up to the drops that the bench counted.
  task automatic test_drops_restart();
    logic [31:0]     id, value;
    logic [3:0]      id_rev;
    longint unsigned counted_before, counted, sampled;
    longint          difference;
    int              samples, nonzero;
    bit              over;
    string           way, cause;

    bring_up();
    apb_read_check(REG_ID, id);
    id_rev = id[7:4];
    if (id_rev != 0) way = "the read alone";
    else               way = "a read and a write of 0";
    $display("drops_restart: ID %h, REV %0d, so the count restarts by %s", id, id_rev, way);

    counted_before = model.drops_seen;
    sampled        = 0;
    samples        = 0;
    nonzero        = 0;
    over           = 0;
    traffic_on     = 1;
    fork
      drop_stream();
      begin
        repeat (64) @(posedge clk);
        for (int k = 0; k < DROPS_SAMPLES; k++) begin
          drops_sample(id_rev, value);
          samples++;
          sampled += value;
          if (value != 0) nonzero++;
          // The bench counts a drop at the edge that accepts its beat, before the count has it,
          // so the samples can never be ahead of the bench.
          if (!over && sampled > model.drops_seen - counted_before) begin
            over = 1;
            fail($sformatf("after %0d DROPS samples their sum %0d exceeds the %0d drops counted",
                           samples, sampled, model.drops_seen - counted_before));
          end
          repeat ($urandom_range(3)) @(posedge pclk);
        end
        traffic_on = 0;
      end
    join

    // the last drops reach the count, and a last sample takes them
    repeat (32) @(posedge clk);
    drops_sample(id_rev, value);
    samples++;
    sampled += value;
    counted    = model.drops_seen - counted_before;
    difference = longint'(counted) - longint'(sampled);
    $display("drops_restart: %0d samples, %0d of them nonzero, sum %0d, drops counted %0d", samples,
             nonzero, sampled, counted);
    if (counted == 0)
      fail("no event was dropped");
    if (difference > 0) cause = "drops lost";
    else                cause = "drops sampled twice";
    if (difference != 0)
      fail($sformatf("sum of %0d DROPS samples %0d, drops counted %0d, difference %0d (%s)",
                     samples, sampled, counted, difference, cause));

    // With no drop in flight the last sample leaves the count at 0 either way.
    model.drops = '0;
    spine_check();
    foreach (drop_probes[i])
      ring_word_check(int'(drop_probes[i][EV_TILE_LSB +: 2]),
                      int'(drop_probes[i][EV_NEURON_LSB +: 10]),
                      int'(drop_probes[i][EV_RECEPTOR_BIT]),
                      (int'(model.step) + int'(drop_probes[i][EV_DELAY_LSB +: 3])) % SLOTS);
  endtask

  // UPDATE_CYCLES counts the pauses, which the model does not know. It must reach the model's count,
  // and exceed it where the lanes had to pause, and the model then takes the tile's count.
  task automatic paused_counters_check(int tile, bit paused);
    logic [31:0] data;
    logic        error;
    tile_peek(tile, UPDATE_CYCLES_ADDR, data, error);
    if (error !== 1'b0 || data < model.update_cycles[tile] + paused)
      fail($sformatf("tile %0d UPDATE_CYCLES %0d, expected at least %0d", tile, data,
                     model.update_cycles[tile] + paused));
    model.update_cycles[tile] = data;
    tile_read(tile, TREG_RING_SAT, data);
    tile_read(tile, TREG_COND_SAT, data);
  endtask

  // ============================================================
  // Run spike_drain
  // ============================================================
  // Lane l fires at the odd indexes of its own window of the index range, so the lanes of a tile
  // fire in turn from lane 0 up and a bank's backlog never waits behind a lower lane's new spikes.
  // Every row of every bank then holds odd indexes, whose bit 0 a wrong head would lose. Lane 0
  // has the longest window, because the first spikes of a step leave one at a time while they
  // fill the spine's buffers.
  localparam int DRAIN_LEAD    = 80;
  localparam int DRAIN_SPAN    = 56;
  localparam int DRAIN_HOLD    = 64;
  localparam int DRAIN_RELEASE = 6;
  localparam int DRAIN_STRETCH = 2;

  function automatic int drain_first(int lane);
    return lane == 0 ? 0 : DRAIN_LEAD + DRAIN_SPAN * (lane - 1);
  endfunction

  function automatic int drain_last(int lane);
    return lane == 0 ? DRAIN_LEAD - 1 : DRAIN_LEAD + DRAIN_SPAN * lane - 1;
  endfunction

  task automatic test_spike_drain();
    logic [31:0] events [$];
    bit          stepping;

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'hC1);

    // tile t fires in the (t + 1)th step
    for (int tile = 0; tile < TILES; tile++)
      for (int lane = 0; lane < LANES; lane++) begin
        events.delete();
        for (int index = drain_first(lane) + 1; index <= drain_last(lane); index += 2) begin
          events.push_back(make_event(tile, index * LANES + lane, 0, tile + 1, 16'hFFFF));
          if (events.size() == 8 || index + 2 > drain_last(lane)) begin
            send_events(events);
            events.delete();
          end
        end
      end

    // The egress stops long enough for the firing bank to fill and the lanes to pause, and then
    // takes part of the backlog at one spike a cycle. Releases of 6, 8 and 10 cycles end the bursts
    // at lengths that are no multiple of the 12 rows, so the bursts start at different rows and every
    // row is taken right after the row before it.
    for (int tile = 0; tile < TILES; tile++) begin
      stepping = 1;
      fork
        begin
          run_step();
          stepping = 0;
        end
        for (int period = 0; stepping; period++) begin
          egress_ready_percent = 0;
          repeat (DRAIN_HOLD) @(posedge clk);
          egress_ready_percent = 100;
          repeat (DRAIN_RELEASE + DRAIN_STRETCH * (period % 3)) @(posedge clk);
        end
      join
      $display("spike_drain: tile %0d, %0d spikes in a step of %0d cycles", tile, spike_seen.num(),
               ack_edges[ack_edges.size() - 1] - req_edges[req_edges.size() - 1]);
    end

    for (int tile = 0; tile < TILES; tile++) begin
      paused_counters_check(tile, 1);
      state_check(tile, drain_last(tile % LANES) * LANES + tile % LANES);
    end
  endtask

  // ============================================================
  // Run ring_wait
  // ============================================================
  // Before each group of indexes a lane reads and clears the group's two ring words, which holds
  // the bank for two cycles. A burst of three events a lane to three words of that bank, whose
  // writes meet the fetch, leaves up to three writes waiting, and they leave one a cycle after it.
  // The bursts move one cycle later every second group, so that one of them meets each fetch in
  // every position. Each weight fires its neuron alone, so a lost write leaves a spike out and a
  // write into the other bank adds spikes.
  // The first burst is sent 28 cycles after the request, so that the sweep of 16 cycles covers every
  // position of the writes against the fetch for both tile pairs. Starts from 24 to 32 do so.
  localparam int WAIT_START = 28;
  localparam int WAIT_BURST = 3;

  // Lane event of a burst before group g, one of three different words of the group's bank
  function automatic int wait_index(int group, int serial);
    int rank;
    rank = WAIT_BURST * (group / 2) + serial;
    return 16 * (rank % 16) + 8 * (group % 2) + rank / 16;
  endfunction

  // One event a lane for each tile of a pair
  function automatic logic [255:0] wait_beat(int pair, int group, int serial);
    logic [255:0] data;
    for (int k = 0; k < 8; k++)
      data[32*k +: 32] = make_event(2 * pair + k / LANES, wait_index(group, serial) * LANES + k % LANES,
                                    0, 1, 16'hFFFF);
    return data;
  endfunction

  task automatic test_ring_wait();
    int unsigned start;

    bring_up();
    load_table();
    load_params(0);
    fill_all(rest_state(0));
    wait_fill();
    apb_write_check(REG_CTRL, 32'hE1);

    fork
      run_step();
      begin
        do @(posedge clk); while (barrier != BAR_BUSY || !step_stamped);
        start = req_edges[req_edges.size() - 1] + WAIT_START;
        for (int group = 0; group < LANE_DEPTH / 8; group++) begin
          while (cycle < start + 16 * group + group / 2) @(posedge clk);
          for (int pair = 0; pair < 2; pair++)
            for (int serial = 0; serial < WAIT_BURST; serial++)
              send_beat(8'hFF, wait_beat(pair, group, serial));
        end
      end
    join
    run_step();

    for (int tile = 0; tile < TILES; tile++) begin
      paused_counters_check(tile, 0);
      state_check(tile, wait_index(0, 0) * LANES);
      state_check(tile, wait_index(LANE_DEPTH / 8 - 1, WAIT_BURST - 1) * LANES + LANES - 1);
    end
  endtask

  // ============================================================
  // Main
  // ============================================================
  initial begin : main
    // rev is the REV field of ID that the run expects: 2 for release 2.2, 1 for 2.1, 0 for 2.0
    if (!$value$plusargs("rev=%d", rev)) rev = 2;
    model = new(4'(rev));
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed * 7919 + test_name.len()));
    $display("run %s, seed %0d, clk period %0.3f ns, REV %0d expected", test_name, seed,
             period_ns, rev);

    // A run may name several tests, separated by commas, which follow one another
    begin : tests
      string name;
      int    first;
      first = 0;
      for (int index = 0; index <= test_name.len(); index++) begin
        if (index == test_name.len() || test_name[index] == ",") begin
          name = test_name.substr(first, index - 1);
          first = index + 1;
          case (name)
            "basic"         : test_basic();
            "workload"      : test_workload();
            "saturation"    : test_saturation();
            "late_events"   : test_late_events();
            "core_reset"    : test_core_reset();
            "reset_ports"   : test_reset_ports();
            "apb_reset"     : test_apb_reset();
            "apb_ready_reset" : test_apb_ready_reset();
            "apb_reset_drops" : test_apb_reset_drops();
            "apb_protocol"  : test_apb_protocol();
            "backpressure"  : test_backpressure();
            "hazards"       : test_hazards();
            "uneven_beats"  : test_uneven_beats();
            "window_rules"  : test_window_rules();
            "latency"       : test_latency();
            "drops_restart" : test_drops_restart();
            "lane_cadence"  : test_lane_cadence();
            "spike_drain"   : test_spike_drain();
            "ring_wait"     : test_ring_wait();
            default         : fail($sformatf("unknown run %s", name));
          endcase
        end
      end
    end

    repeat (8) @(posedge clk);
    if (apb_setups != apb_count + apb_dropped)
      fail($sformatf("%0d APB setup phases for %0d transfers and %0d dropped", apb_setups, apb_count,
                     apb_dropped));
    if (apb_completions + apb_aborts != apb_count + apb_strays)
      fail($sformatf("%0d APB completions and %0d abandoned for %0d transfers and %0d strays",
                     apb_completions, apb_aborts, apb_count, apb_strays));
    $display("run %s: %0d cycles, %0d APB accesses, %0d errors", test_name, cycle, apb_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL");
    $finish;
  end

endmodule
