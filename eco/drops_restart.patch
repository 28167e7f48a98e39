diff -ruN a/model/npe_model.sv b/model/npe_model.sv
--- a/model/npe_model.sv
+++ b/model/npe_model.sv
@@ -27,6 +27,7 @@
   localparam int          RING_WORDS         = 256;
   localparam longint      COND_MAX           = 64'h3_FFFF;
   localparam longint      FIELD_MAX          = 64'hFFFF;
+  localparam logic [23:0] ID_NAME            = 24'h4E_5043;
 
   // Tile map regions as integer offsets
   localparam int PARAMS_BASE    = int'(TREG_PARAMS);
@@ -242,7 +243,16 @@
     logic [31:0]  drops;
     logic [31:0]  win_addr;
 
-    function new();
+    // METAL of ID: 0 in release 2.0, whose DROPS read leaves the count, and 1 in release 2.1,
+    // whose DROPS read restarts it
+    logic [3:0]   metal;
+
+    // Every event dropped since the model was made, through resets and restarts of DROPS
+    longint unsigned drops_seen;
+
+    function new(logic [3:0] metal_field = 4'd1);
+      metal      = metal_field;
+      drops_seen = 0;
       for (int tile = 0; tile < TILES; tile++)
         for (int lane = 0; lane < LANES; lane++) begin
           lut[tile][lane] = '0;
@@ -309,6 +319,7 @@
         value = data[32*k +: 32];
         if (!event_legal(value)) begin
           drops = sat_add32(drops, 1);
+          drops_seen++;
           continue;
         end
         deliver(int'(value[EV_TILE_LSB +: 2]), int'(value[EV_NEURON_LSB +: 10]),
@@ -474,6 +485,10 @@
     // ----------------------------------------------------------
     // APB registers
     // ----------------------------------------------------------
+    function logic [31:0] id_value();
+      return {ID_NAME, metal, 4'(LANES)};
+    endfunction
+
     function outcome_t apb_write(logic [15:0] addr, logic [31:0] data, bit step_busy,
                                  bit tile_busy[TILES]);
       outcome_t outcome, tile_outcome;
@@ -515,11 +530,17 @@
       data = '0;
       mask = '1;
       case (addr)
-        REG_ID       : begin data = ID_VALUE + LANES;    return OUTCOME_OK; end
+        REG_ID       : begin data = id_value();          return OUTCOME_OK; end
         REG_CTRL     : begin data = ctrl;                return OUTCOME_OK; end
         REG_STATUS   : begin data = {28'h0, status};     return OUTCOME_OK; end
         REG_STEP     : begin data = {16'h0, step};       return OUTCOME_OK; end
-        REG_DROPS    : begin data = drops;               return OUTCOME_OK; end
+        REG_DROPS    : begin
+          // The read restarts the count from METAL 1 on. Drops still on their way to the count
+          // are not modelled, so a read is predicted only where none are.
+          data = drops;
+          if (metal != 0) drops = '0;
+          return OUTCOME_OK;
+        end
         REG_WIN_ADDR : begin data = win_addr;            return OUTCOME_OK; end
         REG_WIN_DATA : begin
           if (win_addr[18]) begin
diff -ruN a/rtl/npe_cluster.sv b/rtl/npe_cluster.sv
--- a/rtl/npe_cluster.sv
+++ b/rtl/npe_cluster.sv
@@ -136,6 +136,7 @@
   logic [15:0]            step_wdata;
   logic                   drops_write;
   logic [31:0]            drops_wdata;
+  logic                   drops_clear;
   logic                   cfg_hold;
   logic                   cfg_outstanding;
   logic [TILES-1:0]       cfg_req_valid;
@@ -171,6 +172,7 @@
     .step_wdata      (step_wdata),
     .drops_write     (drops_write),
     .drops_wdata     (drops_wdata),
+    .drops_clear     (drops_clear),
     .cfg_hold        (cfg_hold),
     .cfg_outstanding (cfg_outstanding),
     .cfg_req_valid   (cfg_req_valid),
@@ -238,6 +240,7 @@
     .step_write_slot (step_wdata[2:0]),
     .drops_write     (drops_write),
     .drops_wdata     (drops_wdata),
+    .drops_clear     (drops_clear),
     .drops           (drops),
     .beat_valid      (beat_valid),
     .beat_keep       (beat_keep),
diff -ruN a/rtl/npe_core_regs.sv b/rtl/npe_core_regs.sv
--- a/rtl/npe_core_regs.sv
+++ b/rtl/npe_core_regs.sv
@@ -32,6 +32,7 @@
   output logic [15:0]            step_wdata,
   output logic                   drops_write,
   output logic [31:0]            drops_wdata,
+  output logic                   drops_clear,
 
   // Tile configuration bus
   input  logic                   cfg_hold,
@@ -113,7 +114,7 @@
     local_rdata   = '0;
     case (addr_q)
       REG_ID: begin
-        local_rdata = ID_VALUE + 32'(LANES);
+        local_rdata = ID_VALUE + {24'd0, ID_METAL, 4'(LANES)};
         local_error = write_q;
       end
       REG_CTRL: begin
@@ -320,6 +321,9 @@
   assign drops_write = drops_write_q;
   assign drops_wdata = wdata_q;
 
+  // A read of DROPS restarts the count at the edge that samples it for the response
+  assign drops_clear = state_q == DECODE && !write_q && addr_q == REG_DROPS;
+
   // ===============================================================
   // Assertions
   // ===============================================================
@@ -332,6 +336,10 @@
   assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
     issue |-> pending_q == '0);
 
+  // DECODE lasts one cycle, so a read of DROPS restarts the count exactly once
+  assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1 || apb_rst_n !== 1'b1)
+    state_q == DECODE |=> state_q != DECODE);
+
   // A window access during a step is refused, so no tile access starts then
   assert property (@(posedge clk) disable iff (rst_n_q !== 1'b1)
     issue |-> !cfg_hold);
diff -ruN a/rtl/npe_ingress.sv b/rtl/npe_ingress.sv
--- a/rtl/npe_ingress.sv
+++ b/rtl/npe_ingress.sv
@@ -22,6 +22,7 @@
   // Drop count
   input  logic                        drops_write,
   input  logic [31:0]                 drops_wdata,
+  input  logic                        drops_clear,
   output logic [31:0]                 drops,
 
   // Beats toward the stations
@@ -207,7 +208,9 @@
       drops_q      <= '0;
     end else begin
       drop_count_q <= drop_count;
-      if (drops_write) begin
+      if (drops_clear) begin
+        drops_q <= 32'(drop_count_q);
+      end else if (drops_write) begin
         drops_q <= drops_wdata;
       end else if (drop_sum[32]) begin
         drops_q <= '1;
diff -ruN a/rtl/npe_pkg.sv b/rtl/npe_pkg.sv
--- a/rtl/npe_pkg.sv
+++ b/rtl/npe_pkg.sv
@@ -83,6 +83,7 @@
   localparam logic [15:0] REG_WIN_DATA = 16'h0024;
 
   localparam logic [31:0] ID_VALUE     = 32'h4E50_4300;
+  localparam logic [3:0]  ID_METAL     = 4'd1;
 
   // ------------------------------------------------------------
   // Tile word addresses (configuration bus)
diff -ruN a/tb/npe_cluster_tb.sv b/tb/npe_cluster_tb.sv
--- a/tb/npe_cluster_tb.sv
+++ b/tb/npe_cluster_tb.sv
@@ -21,6 +21,7 @@
   localparam int  CLEAR_SLACK    = 64;
   localparam int  WORKLOAD_STEPS = 5;
   localparam int  RUN_CYCLES     = 60000;
+  localparam int  DROPS_SAMPLES  = 150;
 
   typedef enum int {BAR_IDLE, BAR_BUSY, BAR_ACKED} barrier_t;
   typedef enum int {CORE_DOWN, CORE_CLEARING, CORE_UP} core_t;
@@ -88,6 +89,7 @@
   npe_cluster_model model;
   string            test_name;
   int unsigned      seed      = 1;
+  int unsigned      metal     = 1;
   real              period_ns = 0.833;
   int               errors    = 0;
   int               apb_count = 0;
@@ -778,7 +780,8 @@
         break;
       end
     end
-    if (data !== ID_VALUE + LANES) fail($sformatf("ID %h, expected %h", data, ID_VALUE + LANES));
+    if (data !== model.id_value())
+      fail($sformatf("ID %h, expected %h", data, model.id_value()));
   endtask
 
   // Registers may start at any value, so the design's own assertions count only once both resets
@@ -1479,7 +1482,7 @@
           rst_n = 1'b0;
         end
       join
-      if (first_error === 1'b0 && first_data !== ID_VALUE + LANES)
+      if (first_error === 1'b0 && first_data !== model.id_value())
         fail($sformatf("ID read before core reset %0d: %h", offset, first_data));
       if (error !== 1'b1)
         fail($sformatf("APB read behind an access at core reset %0d did not end with apb_pslverr",
@@ -1770,8 +1773,10 @@
     apb_read_check(REG_STEP, data);
     apb_read_check(REG_WIN_ADDR, data);
     apb_read_check(REG_CTRL, data);
+    // A read of DROPS without a setup phase is not taken, so it does not restart the count.
     apb_write_check(REG_DROPS, 32'h0000_0007);
     apb_stray(1, REG_DROPS, 32'h0000_0BAD);
+    apb_stray(0, REG_DROPS, 32'h0);
     apb_read_check(REG_WIN_DATA, data);
     apb_stray(1, REG_WIN_DATA, 32'h0BAD_0002);
     apb_read_check(REG_DROPS, data);
@@ -1793,7 +1798,7 @@
     end
     for (int k = 0; k < 8; k++) tile_read(3, entry + 16'(k), data);
 
-    // register write, window read and DROPS write dropped
+    // register write, window read, DROPS write and DROPS read dropped
     apb_drop(1, REG_STEP, 32'h0000_0123, 1, completed);
     void'(model.apb_write(REG_STEP, 32'h0000_0123, 0, tile_busy));
     apb_read_check(REG_STEP, data);
@@ -1807,6 +1812,12 @@
     void'(model.apb_write(REG_DROPS, 32'h0000_0009, 0, tile_busy));
     repeat (12) @(posedge pclk);
     apb_read_check(REG_DROPS, data);
+    // The dropped read is done once, so it restarts the count and its value is lost.
+    apb_write_check(REG_DROPS, 32'h0000_000B);
+    apb_drop(0, REG_DROPS, 32'h0, 1, completed);
+    void'(model.apb_read(REG_DROPS, status_bits(), tile_busy, expected, mask));
+    repeat (12) @(posedge pclk);
+    apb_read_check(REG_DROPS, data);
     apb_read_check(REG_ID, data);
 
     // back-to-back window write dropped after its setup phase
@@ -2363,19 +2374,23 @@
     apb_read_check(REG_WIN_DATA, data);
     model.win_addr = 32'hFFFF_FFFF;
 
-    // DROPS counting, replacement and saturation
+    // DROPS counting, replacement and saturation, each read followed by a second one that shows
+    // whether the first restarted the count
     send_events('{make_event(0, 1, 0, 0, 16'h1), make_event(1, 2, 0, 3, 16'h1),
                   make_event(2, 3, 1, 0, 16'h1), make_event(3, 4, 0, 0, 16'h1)});
     repeat (16) @(posedge clk);
     apb_read_check(REG_DROPS, data);
+    apb_read_check(REG_DROPS, data);
     apb_write_check(REG_DROPS, 32'hFFFF_FFFD);
     send_events('{make_event(0, 1, 0, 0, 16'h1), make_event(1, 2, 0, 0, 16'h1),
                   make_event(2, 3, 1, 0, 16'h1), make_event(3, 4, 0, 0, 16'h1),
                   make_event(3, 5, 0, 0, 16'h1)});
     repeat (16) @(posedge clk);
     apb_read_check(REG_DROPS, data);
+    apb_read_check(REG_DROPS, data);
     apb_write_check(REG_DROPS, 32'h7);
     apb_read_check(REG_DROPS, data);
+    apb_read_check(REG_DROPS, data);
 
     // counters take a written value and count on from it
     broadcast_write(UPDATE_CYCLES_ADDR, 32'h0001_0000);
@@ -2537,30 +2552,181 @@
   endtask
 
   // ============================================================
+  // Run drops_restart
+  // ============================================================
+  // A beat of one to eight events. Three in four have a delay of 0 and are dropped, and the others
+  // are legal, with weights small enough that no ring field saturates.
+  function automatic logic [255:0] drop_beat(output logic [7:0] keep);
+    logic [255:0] data;
+    int           delay;
+    data = '0;
+    keep = '0;
+    for (int k = 0; k < 8; k++) begin
+      if ($urandom_range(3) == 0) continue;
+      delay            = $urandom_range(3) == 0 ? $urandom_range(7, 1) : 0;
+      data[32*k +: 32] = make_event($urandom_range(TILES - 1), $urandom_range(TILE_NEURONS - 1),
+                                    $urandom_range(1), delay, 16'($urandom_range(255)));
+      keep[k]          = 1'b1;
+    end
+    if (keep == '0) begin
+      data[31:0] = make_event($urandom_range(TILES - 1), $urandom_range(TILE_NEURONS - 1), 0, 0,
+                              16'h1);
+      keep[0]    = 1'b1;
+    end
+    return data;
+  endfunction
+
+  // Mostly back-to-back beats, with a short gap now and then. The first legal event of a beat
+  // is kept as a probe until eight are held.
+  logic [31:0] drop_probes [$];
+
+  task automatic drop_stream();
+    logic [255:0] data;
+    logic [7:0]   keep;
+    bit           probed;
+    while (traffic_on) begin
+      data   = drop_beat(keep);
+      probed = 0;
+      for (int k = 0; k < 8; k++)
+        if (!probed && drop_probes.size() < 8 && keep[k]
+            && data[32*k + EV_DELAY_LSB +: 3] != 0) begin
+          drop_probes.push_back(data[32*k +: 32]);
+          probed = 1;
+        end
+      send_beat(keep, data);
+      if ($urandom_range(7) == 0) repeat ($urandom_range(4, 1)) @(posedge clk);
+    end
+  endtask
+
+  // Software's way to take the count and restart it, chosen by the METAL field of ID: from METAL 1
+  // on the read alone restarts it, and before that only a write of 0 after the read can.
+  task automatic drops_sample(input logic [3:0] id_metal, output logic [31:0] value);
+    logic [31:0] unused;
+    logic        error;
+    bit          aborted;
+    apb_access(0, REG_DROPS, 32'h0, value, error, aborted);
+    check_outcome("DROPS read", OUTCOME_OK, error);
+    if (id_metal == 0) begin
+      apb_access(1, REG_DROPS, 32'h0, unused, error, aborted);
+      check_outcome("DROPS write of 0", OUTCOME_OK, error);
+    end
+  endtask
+
+  // Ingress drops events in almost every cycle while software samples and restarts the count
+  // again and again. Every drop must be in exactly one sample, so the samples, with a last one
+  // after the traffic, add up to the drops that the bench counted.
+  task automatic test_drops_restart();
+    logic [31:0]     id, value;
+    logic [3:0]      id_metal;
+    longint unsigned counted_before, counted, sampled;
+    longint          difference;
+    int              samples, nonzero;
+    bit              over;
+    string           way, cause;
+
+    bring_up();
+    apb_read_check(REG_ID, id);
+    id_metal = id[7:4];
+    if (id_metal != 0) way = "the read alone";
+    else               way = "a read and a write of 0";
+    $display("drops_restart: ID %h, METAL %0d, so the count restarts by %s", id, id_metal, way);
+
+    counted_before = model.drops_seen;
+    sampled        = 0;
+    samples        = 0;
+    nonzero        = 0;
+    over           = 0;
+    traffic_on     = 1;
+    fork
+      drop_stream();
+      begin
+        repeat (64) @(posedge clk);
+        for (int k = 0; k < DROPS_SAMPLES; k++) begin
+          drops_sample(id_metal, value);
+          samples++;
+          sampled += value;
+          if (value != 0) nonzero++;
+          // The bench counts a drop at the edge that accepts its beat, before the count has it,
+          // so the samples can never be ahead of the bench.
+          if (!over && sampled > model.drops_seen - counted_before) begin
+            over = 1;
+            fail($sformatf("after %0d DROPS samples their sum %0d exceeds the %0d drops counted",
+                           samples, sampled, model.drops_seen - counted_before));
+          end
+          repeat ($urandom_range(3)) @(posedge pclk);
+        end
+        traffic_on = 0;
+      end
+    join
+
+    // the last drops reach the count, and a last sample takes them
+    repeat (32) @(posedge clk);
+    drops_sample(id_metal, value);
+    samples++;
+    sampled += value;
+    counted    = model.drops_seen - counted_before;
+    difference = longint'(counted) - longint'(sampled);
+    $display("drops_restart: %0d samples, %0d of them nonzero, sum %0d, drops counted %0d", samples,
+             nonzero, sampled, counted);
+    if (counted == 0)
+      fail("no event was dropped");
+    if (difference > 0) cause = "drops lost";
+    else                cause = "drops sampled twice";
+    if (difference != 0)
+      fail($sformatf("sum of %0d DROPS samples %0d, drops counted %0d, difference %0d (%s)",
+                     samples, sampled, counted, difference, cause));
+
+    // With no drop in flight the last sample leaves the count at 0 either way.
+    model.drops = '0;
+    spine_check();
+    foreach (drop_probes[i])
+      ring_word_check(int'(drop_probes[i][EV_TILE_LSB +: 2]),
+                      int'(drop_probes[i][EV_NEURON_LSB +: 10]),
+                      int'(drop_probes[i][EV_RECEPTOR_BIT]),
+                      (int'(model.step) + int'(drop_probes[i][EV_DELAY_LSB +: 3])) % SLOTS);
+  endtask
+
+  // ============================================================
   // Main
   // ============================================================
   initial begin : main
-    model = new();
+    // metal is the METAL field of ID that the run expects: 1 for release 2.1, 0 for release 2.0
+    if (!$value$plusargs("metal=%d", metal)) metal = 1;
+    model = new(4'(metal));
     if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
     void'($urandom(seed * 7919 + test_name.len()));
-    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
+    $display("run %s, seed %0d, clk period %0.3f ns, METAL %0d expected", test_name, seed,
+             period_ns, metal);
 
-    case (test_name)
-      "basic"        : test_basic();
-      "workload"     : test_workload();
-      "saturation"   : test_saturation();
-      "late_events"  : test_late_events();
-      "core_reset"   : test_core_reset();
-      "apb_reset"    : test_apb_reset();
-      "apb_protocol" : test_apb_protocol();
-      "backpressure" : test_backpressure();
-      "hazards"      : test_hazards();
-      "uneven_beats" : test_uneven_beats();
-      "window_rules" : test_window_rules();
-      "latency"      : test_latency();
-      default        : fail($sformatf("unknown run %s", test_name));
-    endcase
+    // A run may name several tests, separated by commas, which follow one another
+    begin : tests
+      string name;
+      int    first;
+      first = 0;
+      for (int index = 0; index <= test_name.len(); index++) begin
+        if (index == test_name.len() || test_name[index] == ",") begin
+          name = test_name.substr(first, index - 1);
+          first = index + 1;
+          case (name)
+            "basic"         : test_basic();
+            "workload"      : test_workload();
+            "saturation"    : test_saturation();
+            "late_events"   : test_late_events();
+            "core_reset"    : test_core_reset();
+            "apb_reset"     : test_apb_reset();
+            "apb_protocol"  : test_apb_protocol();
+            "backpressure"  : test_backpressure();
+            "hazards"       : test_hazards();
+            "uneven_beats"  : test_uneven_beats();
+            "window_rules"  : test_window_rules();
+            "latency"       : test_latency();
+            "drops_restart" : test_drops_restart();
+            default         : fail($sformatf("unknown run %s", name));
+          endcase
+        end
+      end
+    end
 
     repeat (8) @(posedge clk);
     if (apb_setups != apb_count + apb_dropped)
