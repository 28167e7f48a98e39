--- a/rtl/npe_apb_slave.sv
+++ b/rtl/npe_apb_slave.sv
@@ -43,14 +43,45 @@
   logic        ready_q;
   logic        error_q;
   logic [31:0] rdata_q;
+  logic        pending_q;
+  logic        dropped_q;
+  logic        take;
+  logic        stray;
+
+  // ===============================================================
+  // Phases
+  // ===============================================================
+
+  // A transfer is taken at the end of its setup phase, or at the first
+  // idle edge after a setup phase that the slave could not take at once.
+  // An access phase with no setup phase before it is refused.
+  assign take  = rst_n && state_q == IDLE && apb_psel && (!apb_penable || pending_q);
+  assign stray = state_q == IDLE && apb_psel && apb_penable && !pending_q;
+
+  // The recorded setup phase samples the bus in reset too, so that a
+  // transfer that starts while the reset synchronizer still holds the
+  // slave is kept.
+  always_ff @(posedge pclk) begin
+    pending_q <= apb_psel && (!apb_penable || pending_q) && !take;
+  end
+
+  // A request in flight whose master dropped psel gets no ready
+  always_ff @(posedge pclk) begin
+    if (!rst_n) begin
+      dropped_q <= 1'b0;
+    end else if (state_q == IDLE) begin
+      dropped_q <= 1'b0;
+    end else if (!apb_psel) begin
+      dropped_q <= 1'b1;
+    end
+  end
 
   // ===============================================================
   // Transfer and handshake
   // ===============================================================
 
-  // A transfer starts at psel, so the request is raised in the setup
-  // phase. A new request waits in DRAIN until the acknowledge of the
-  // previous one has returned low.
+  // A new request waits in DRAIN until the acknowledge of the previous
+  // one has returned low.
   always_ff @(posedge pclk) begin
     if (!rst_n) begin
       state_q   <= IDLE;
@@ -60,7 +91,7 @@
     end else begin
       case (state_q)
         IDLE: begin
-          if (apb_psel) begin
+          if (take) begin
             if (!core_ready) begin
               state_q <= DONE;
               ready_q <= 1'b1;
@@ -71,12 +102,16 @@
               state_q   <= WAIT;
               request_q <= 1'b1;
             end
+          end else if (stray) begin
+            state_q <= DONE;
+            ready_q <= 1'b1;
+            error_q <= 1'b1;
           end
         end
         DRAIN: begin
           if (!core_ready) begin
             state_q <= DONE;
-            ready_q <= 1'b1;
+            ready_q <= apb_psel && !dropped_q;
             error_q <= 1'b1;
           end else if (!acknowledge) begin
             state_q   <= WAIT;
@@ -87,12 +122,12 @@
           if (acknowledge) begin
             state_q   <= DONE;
             request_q <= 1'b0;
-            ready_q   <= 1'b1;
+            ready_q   <= apb_psel && !dropped_q;
             error_q   <= response_error;
           end else if (!core_ready) begin
             state_q   <= DONE;
             request_q <= 1'b0;
-            ready_q   <= 1'b1;
+            ready_q   <= apb_psel && !dropped_q;
             error_q   <= 1'b1;
           end
         end
@@ -110,7 +145,7 @@
 
   // Request fields, stable while the request is high
   always_ff @(posedge pclk) begin
-    if (state_q == IDLE && apb_psel) begin
+    if (take) begin
       write_q <= apb_pwrite;
       addr_q  <= apb_paddr;
       wdata_q <= apb_pwdata;
