--- a/rtl/top/sched_reg_port.sv	2026-12-26 11:05:08.605521622 +0000
+++ b/rtl/top/sched_reg_port.sv	2026-12-26 11:45:52.309718664 +0000
@@ -3,6 +3,7 @@
   input  logic        rst,
   input  logic        mgmt_clk,
   input  logic        mgmt_rst,
+  input  logic        mgmt_rst_core,
   input  logic        scan_en,
 
   // management side
@@ -109,10 +110,26 @@
   } core_state_t;
 
   core_state_t core_state;
+  logic        mgmt_wait;
   logic        accept;
   logic        accept_clk;
 
-  assign accept = (core_state == CORE_IDLE) & request_sync;
+  // A core reset that ends while the management reset is applied can find
+  // the request flop still in its start state, since the management reset
+  // may not yet have acted. Such a core reset leaves the core side waiting
+  // until the management reset has ended, as the core clock sees it, and the
+  // request is low. The request synchronizer is itself cleared by the core
+  // reset, so the wait relies on mgmt_rst_n staying low for its minimum
+  // length, by which the request flop has been cleared.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mgmt_wait <= mgmt_rst_core;
+    end else if (~mgmt_rst_core & ~request_sync) begin
+      mgmt_wait <= 1'b0;
+    end
+  end
+
+  assign accept = (core_state == CORE_IDLE) & request_sync & ~mgmt_wait;
   assign access_pending = (core_state == CORE_WAIT) & request_sync;
 
   // An access that has taken its slot always completes. If the request fell
@@ -126,7 +143,7 @@
     end else begin
       case (core_state)
         CORE_IDLE: begin
-          if (request_sync) begin
+          if (request_sync & ~mgmt_wait) begin
             core_state <= CORE_WAIT;
           end
         end
--- a/rtl/top/sched_top.sv	2026-12-26 11:05:08.605842654 +0000
+++ b/rtl/top/sched_top.sv	2026-12-26 11:05:08.801508426 +0000
@@ -58,6 +58,15 @@
     .rst(mgmt_rst)
   );
 
+  // the management reset as the core clock sees it, for the register port
+  logic mgmt_rst_core;
+
+  sched_reset_sync u_mgmt_reset_core (
+    .clk(clk),
+    .rst_n(mgmt_rst_n),
+    .rst(mgmt_rst_core)
+  );
+
   logic                   sweeping;
   logic [WORKER_BITS-1:0] sweep_address;
   logic [3:0]             slice_rst_n;
@@ -105,6 +114,7 @@
     .rst(core_rst),
     .mgmt_clk(mgmt_clk),
     .mgmt_rst(mgmt_rst),
+    .mgmt_rst_core(mgmt_rst_core),
     .scan_en(scan_en),
     .reg_req(reg_req),
     .reg_write(reg_write),
