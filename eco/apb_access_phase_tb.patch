diff --git a/tb/npe_cluster_tb.sv b/tb/npe_cluster_tb.sv
index aec4d04..519d602 100644
--- a/tb/npe_cluster_tb.sv
+++ b/tb/npe_cluster_tb.sv
@@ -329,6 +329,8 @@ module npe_cluster_tb;
   int unsigned apb_last_waits   = 0;
   int unsigned apb_setups       = 0;
   int unsigned apb_joined       = 0;
+  int unsigned apb_strays       = 0;
+  int unsigned apb_dropped      = 0;
   bit          apb_known        = 0;
   bit          apb_ended_q      = 0;
   event        apb_done;
@@ -439,6 +441,67 @@ module npe_cluster_tb;
     apb_count++;
   endtask
 
+  // An access phase with no setup phase before it, held until pready. It must be refused after one
+  // wait state.
+  task automatic apb_stray(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
+    int unsigned completions;
+    apb_release = 0;
+    completions = apb_completions;
+    @(negedge pclk);
+    apb_psel       = 1'b1;
+    apb_penable    = 1'b1;
+    apb_pwrite     = write;
+    apb_paddr      = addr;
+    apb_pwdata     = wdata;
+    apb_wait_edges = 0;
+    @(apb_done);
+    apb_release = 1;
+    apb_strays++;
+    if (apb_completions != completions && (apb_error_q !== 1'b1 || apb_last_waits != 1))
+      fail($sformatf("%s %h without a setup phase: apb_pslverr %b after %0d wait states",
+                     write ? "write" : "read", addr, apb_error_q, apb_last_waits));
+  endtask
+
+  // Sets up a transfer and drops psel after the given access cycles, returning on the falling edge
+  // of the drop. A transfer whose pready comes first is completed instead, and counts as a
+  // transfer. The bus turns into a STEP write at the drop, since a master that has let psel go
+  // no longer holds the request.
+  task automatic apb_drop(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
+                          input int cycles, output bit completed);
+    apb_release = 0;
+    completed   = 0;
+    @(negedge pclk);
+    apb_psel    = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite  = write;
+    apb_paddr   = addr;
+    apb_pwdata  = wdata;
+    for (int k = 0; k <= cycles; k++) begin
+      @(negedge pclk);
+      if (k > 0 && apb_pready === 1'b1) begin
+        completed = 1;
+        break;
+      end
+      if (k == cycles) begin
+        apb_psel    = 1'b0;
+        apb_penable = 1'b0;
+        apb_pwrite  = 1'b1;
+        apb_paddr   = REG_STEP;
+        apb_pwdata  = 32'h0000_0BAD;
+      end else begin
+        if (k == 0) apb_wait_edges = 0;
+        apb_penable = 1'b1;
+      end
+    end
+    if (completed) begin
+      @(apb_done);
+      apb_release = 1;
+      apb_count++;
+    end else begin
+      apb_dropped++;
+    end
+  endtask
+
   function automatic void check_outcome(string what, outcome_t expected, logic error);
     if ($isunknown(error))
       fail($sformatf("%s: apb_pslverr unknown", what));
@@ -1508,6 +1571,53 @@ module npe_cluster_tb;
     spine_check();
   endtask
 
+  // Window writes whose setup phase falls on the first to fourth edge after presetn rises, while
+  // the reset synchronizer may still hold the slave. Each lands once, with at most two wait states
+  // more than the same write from idle just before.
+  task automatic apb_reset_late_setups();
+    logic [31:0] data, value;
+    logic        error;
+    bit          aborted;
+    int          idle_waits, late_waits;
+    logic [15:0] entry;
+
+    entry = TREG_TABLE + 16'h40 * 2 + 16'd50;
+    window_point(1, 0, entry);
+    for (int delay = 0; delay < 4; delay++) begin
+      value = 32'h0C00_0000 + 32'(2 * delay);
+      repeat (4) @(posedge pclk);
+      apb_write_check(REG_WIN_DATA, value);
+      idle_waits = apb_last_waits;
+
+      repeat (2) @(posedge pclk);
+      @(negedge pclk);
+      presetn = 1'b0;
+      repeat (4) @(posedge pclk);
+      value = value + 1;
+      fork
+        begin
+          @(negedge pclk);
+          presetn = 1'b1;
+        end
+        begin
+          repeat (delay) @(negedge pclk);
+          apb_access(1, REG_WIN_DATA, value, data, error, aborted);
+        end
+      join
+      late_waits = apb_last_waits;
+      if (aborted || error !== 1'b0)
+        fail($sformatf("write set up %0d edges after the APB reset failed", delay + 1));
+      else if (late_waits > idle_waits + 2)
+        fail($sformatf("write set up %0d edges after the APB reset: %0d wait states, %0d from idle",
+                       delay + 1, late_waits, idle_waits));
+      $display("apb_reset: setup %0d edges after presetn rose, %0d wait states, %0d from idle",
+               delay + 1, late_waits, idle_waits);
+      void'(model.apb_write(REG_WIN_DATA, value, 0, tile_busy));
+      apb_read_check(REG_WIN_ADDR, data);
+    end
+    for (int k = 0; k < 8; k++) tile_read(1, entry + 16'(k), data);
+  endtask
+
   // Releases presetn on a rising edge, so the next access starts in the first cycle after.
   task automatic apb_reset_pulse(int cycles);
     @(negedge pclk);
@@ -1606,6 +1716,7 @@ module npe_cluster_tb;
     run_step();
     watched_check();
     apb_reset_first_writes();
+    apb_reset_late_setups();
   endtask
 
   // ============================================================
@@ -1638,12 +1749,85 @@ module npe_cluster_tb;
       fail($sformatf("window refusal took %0d wait states", apb_last_waits));
   endtask
 
+  // A master that breaks the protocol. The port checks stay on, since no pready may come while
+  // psel is low or in a setup phase, and the bench never drops psel in a cycle in which pready is
+  // already high.
+  task automatic apb_protocol_breaks();
+    logic [31:0] data, value, expected, mask;
+    logic [15:0] entry;
+    bit          completed;
+    int          dropped;
+    outcome_t    outcome;
+
+    // access phases without a setup phase, from idle and right after a completion
+    entry = TREG_TABLE + 16'h40 * 3 + 16'd30;
+    window_point(2, 0, entry);
+    apb_stray(1, REG_STEP, 32'h0000_0BAD);
+    apb_stray(1, REG_WIN_DATA, 32'h0BAD_0001);
+    apb_stray(0, REG_WIN_DATA, 32'h0);
+    apb_stray(1, REG_WIN_ADDR, 32'h0001_0000);
+    apb_stray(1, REG_CTRL, 32'h0000_0000);
+    apb_read_check(REG_STEP, data);
+    apb_read_check(REG_WIN_ADDR, data);
+    apb_read_check(REG_CTRL, data);
+    apb_write_check(REG_DROPS, 32'h0000_0007);
+    apb_stray(1, REG_DROPS, 32'h0000_0BAD);
+    apb_read_check(REG_WIN_DATA, data);
+    apb_stray(1, REG_WIN_DATA, 32'h0BAD_0002);
+    apb_read_check(REG_DROPS, data);
+    apb_read_check(REG_WIN_ADDR, data);
+
+    // psel dropped before pready
+    // Window writes dropped after 0 to 7 access cycles, each followed one idle cycle later by a
+    // WIN_ADDR read that the slave takes once it has finished the dropped write.
+    dropped = 0;
+    entry   = TREG_TABLE + 16'h40 * 1 + 16'd40;
+    window_point(3, 0, entry);
+    for (int cycles = 0; cycles < 8; cycles++) begin
+      value = 32'h0D00_0000 + 32'(cycles);
+      apb_drop(1, REG_WIN_DATA, value, cycles, completed);
+      outcome = model.apb_write(REG_WIN_DATA, value, 0, tile_busy);
+      if (completed) check_outcome("window write completed before its drop", outcome, apb_error_q);
+      else           dropped++;
+      apb_read_check(REG_WIN_ADDR, data);
+    end
+    for (int k = 0; k < 8; k++) tile_read(3, entry + 16'(k), data);
+
+    // register write, window read and DROPS write dropped
+    apb_drop(1, REG_STEP, 32'h0000_0123, 1, completed);
+    void'(model.apb_write(REG_STEP, 32'h0000_0123, 0, tile_busy));
+    apb_read_check(REG_STEP, data);
+    window_point(3, 0, entry);
+    apb_drop(0, REG_WIN_DATA, 32'h0, 2, completed);
+    void'(model.apb_read(REG_WIN_DATA, status_bits(), tile_busy, expected, mask));
+    apb_write_check(REG_WIN_DATA, 32'h0E00_0001);
+    apb_read_check(REG_WIN_ADDR, data);
+    tile_read(3, entry + 16'd1, data);
+    apb_drop(1, REG_DROPS, 32'h0000_0009, 1, completed);
+    void'(model.apb_write(REG_DROPS, 32'h0000_0009, 0, tile_busy));
+    repeat (12) @(posedge pclk);
+    apb_read_check(REG_DROPS, data);
+    apb_read_check(REG_ID, data);
+
+    // back-to-back window write dropped after its setup phase
+    // It is taken while the previous acknowledge is still high, and the request goes to clk one
+    // cycle later, after the bus has changed.
+    window_point(3, 0, entry + 16'd8);
+    apb_drop(1, REG_WIN_DATA, 32'h0E00_0002, 0, completed);
+    void'(model.apb_write(REG_WIN_DATA, 32'h0E00_0002, 0, tile_busy));
+    apb_read_check(REG_WIN_ADDR, data);
+    apb_read_check(REG_STEP, data);
+    tile_read(3, entry + 16'd8, data);
+    $display("apb_protocol: %0d of 8 window writes dropped before pready", dropped);
+  endtask
+
   task automatic test_apb_protocol();
     logic [31:0] data;
     logic        error;
     bit          aborted;
     int unsigned setups_before, joined_before;
     logic [15:0] entry;
+    logic [15:0] clearing_writes [4] = '{REG_STEP, REG_WIN_ADDR, REG_CTRL, REG_DROPS};
 
     bring_up();
     load_table();
@@ -1717,6 +1901,7 @@ module npe_cluster_tb;
     join
     apb_read_check(REG_WIN_DATA, data);
     apb_read_check(REG_WIN_ADDR, data);
+    apb_protocol_breaks();
 
     // immediate errors during a core reset, answered in the first access cycle
     repeat (2) @(posedge pclk);
@@ -1732,8 +1917,20 @@ module npe_cluster_tb;
     end
     @(negedge clk);
     rst_n = 1'b1;
+
+    // the same during ring clearing, without effect
+    repeat (4) @(posedge pclk);
+    if (core != CORE_CLEARING) fail("ring clearing not seen after the core reset");
+    foreach (clearing_writes[k]) begin
+      apb_access(1, clearing_writes[k], 32'h0000_0051, data, error, aborted);
+      if (error !== 1'b1 || apb_last_waits != 0)
+        fail($sformatf("write %h during ring clearing: apb_pslverr %b after %0d wait states",
+                       clearing_writes[k], error, apb_last_waits));
+    end
+    if (core != CORE_CLEARING) fail("ring clearing over before its refusals were checked");
     wait_core_ready();
     spine_check();
+    apb_read_check(REG_WIN_ADDR, data);
   endtask
 
   // ============================================================
@@ -2366,11 +2563,12 @@ module npe_cluster_tb;
     endcase
 
     repeat (8) @(posedge clk);
-    if (apb_setups != apb_count)
-      fail($sformatf("%0d APB setup phases for %0d transfers", apb_setups, apb_count));
-    if (apb_completions + apb_aborts != apb_count)
-      fail($sformatf("%0d APB completions and %0d abandoned for %0d transfers", apb_completions,
-                     apb_aborts, apb_count));
+    if (apb_setups != apb_count + apb_dropped)
+      fail($sformatf("%0d APB setup phases for %0d transfers and %0d dropped", apb_setups, apb_count,
+                     apb_dropped));
+    if (apb_completions + apb_aborts != apb_count + apb_strays)
+      fail($sformatf("%0d APB completions and %0d abandoned for %0d transfers and %0d strays",
+                     apb_completions, apb_aborts, apb_count, apb_strays));
     $display("run %s: %0d cycles, %0d APB accesses, %0d errors", test_name, cycle, apb_count, errors);
     if (errors == 0) $display("BENCH PASS");
     else             $display("BENCH FAIL");
