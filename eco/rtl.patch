--- a/rtl/slice/sched_input_buffer.sv	2026-12-25 19:07:41.017174566 +0000
+++ b/rtl/slice/sched_input_buffer.sv	2026-12-25 19:07:41.192762733 +0000
@@ -8,7 +8,6 @@
   input  logic [DESC_BITS-1:0] req_data,
   output logic                 req_ready,
   input  logic                 pop,
-  input  logic                 hold,
   input  logic                 spare_one,
   input  logic                 spare_two,
   output logic                 head_valid,
@@ -41,7 +40,7 @@
   // sees ready one cycle late. every request that can arrive then finds a
   // free slot and a free entry.
   assign pending = remaining + {1'b0, req_ready};
-  assign ready_next = ~rst & ~hold & ((pending == 2'd0) ? spare_one : (pending == 2'd1) ? spare_two : 1'b0);
+  assign ready_next = ~rst & ((pending == 2'd0) ? spare_one : (pending == 2'd1) ? spare_two : 1'b0);
 
   always_ff @(posedge clk) begin
     valid_in <= req_valid;
--- a/rtl/slice/sched_queue_lookup.sv	2026-12-25 19:07:59.111495328 +0000
+++ b/rtl/slice/sched_queue_lookup.sv	2026-12-25 19:08:10.163156391 +0000
@@ -6,13 +6,11 @@
   input  logic [QUEUES_PER_SERVICE-1:0]   enqueue_column,
   input  logic [KEY_BITS-1:0]             enqueue_key,
   input  logic [QUEUES_PER_SERVICE-1:0]   row_nonempty,
-  input  logic [2*QUEUES_PER_SERVICE-1:0] row_count,
   input  logic [2*QUEUES_PER_SERVICE-1:0] row_bank,
   output logic                            expected_present,
   output logic [KEY_BITS-1:0]             key,
   output logic [QUEUES_PER_SERVICE-1:0]   column,
   output logic                            nonempty,
-  output logic [1:0]                      count,
   output logic [1:0]                      bank,
   output logic [1:0]                      partner_bank
 );
@@ -36,11 +34,9 @@
   // the partner queue shares the bucket-table address
   always_comb begin
     nonempty = |(column & row_nonempty);
-    count = '0;
     bank = '0;
     partner_bank = '0;
     for (int k = 0; k < KEYS; k++) begin
-      count |= column[k] ? row_count[2*k +: 2] : 2'd0;
       bank |= column[k] ? row_bank[2*k +: 2] : 2'd0;
       partner_bank |= column[k ^ 1] ? row_bank[2*k +: 2] : 2'd0;
     end
--- a/rtl/slice/sched_slice.sv	2026-12-25 19:07:41.017085159 +0000
+++ b/rtl/slice/sched_slice.sv	2026-12-25 19:08:10.162533955 +0000
@@ -57,9 +57,7 @@
   logic [KEY_BITS-1:0]     enqueue_key;
   logic [SERVICES-1:0]     enqueue_row;
   logic [KEYS-1:0]         enqueue_column;
-  logic [QUEUE_BITS-1:0]   enqueue_queue;
   logic                    enqueue_request;
-  logic                    enqueue_hold;
   logic                    enqueue;
 
   logic                    dequeue_cycle;
@@ -69,7 +67,6 @@
   logic [SERVICE_BITS-1:0] row_service;
   logic [SERVICES-1:0]     row_select;
   logic [KEYS-1:0]         row_nonempty;
-  logic [2*KEYS-1:0]       row_count;
   logic [2*KEYS-1:0]       row_bank;
   logic [2*KEYS-1:0]       row_after;
 
@@ -77,7 +74,6 @@
   logic [KEY_BITS-1:0]     lookup_key;
   logic [KEYS-1:0]         lookup_column;
   logic                    lookup_nonempty;
-  logic [1:0]              lookup_count;
   logic [1:0]              lookup_bank;
   logic [1:0]              lookup_partner_bank;
 
@@ -152,7 +148,6 @@
     .req_data(req_data),
     .req_ready(req_ready),
     .pop(enqueue),
-    .hold(enqueue_hold),
     .spare_one(spare_one),
     .spare_two(spare_two),
     .head_valid(head_valid),
@@ -187,20 +182,11 @@
   assign enqueue_key = slot_key[head_slot];
   assign enqueue_row = slot_row[head_slot];
   assign enqueue_column = slot_column[head_slot];
-  assign enqueue_queue = {enqueue_service, enqueue_key};
   assign enqueue_request = ~dequeue_cycle & head_valid & ~rst;
 
-  sched_enqueue_hold u_hold (
-    .clk(clk),
-    .rst(rst),
-    .dequeue_last(dequeue_hit & (lookup_count == 2'd0)),
-    .dequeue_queue(op_queue),
-    .enqueue_request(enqueue_request),
-    .enqueue_queue(enqueue_queue),
-    .hold(enqueue_hold)
-  );
-
-  assign enqueue = enqueue_request & ~enqueue_hold & alloc_valid;
+  // an enqueue behind the dequeue that took its queue's last entry goes ahead
+  // at once, and starts the queue afresh because the counts already show it empty
+  assign enqueue = enqueue_request & alloc_valid;
 
   // service row of this cycle's operation
   assign row_service = dequeue_cycle ? deq_service_q : enqueue_service;
@@ -212,7 +198,7 @@
     .scan_en(scan_en),
     .read_row(row_select),
     .row_nonempty(row_nonempty),
-    .row_count(row_count),
+    .row_count(),
     .op_valid(operation),
     .op_increment(~dequeue_cycle),
     .op_column(lookup_column),
@@ -242,13 +228,11 @@
     .enqueue_column(enqueue_column),
     .enqueue_key(enqueue_key),
     .row_nonempty(row_nonempty),
-    .row_count(row_count),
     .row_bank(row_bank),
     .expected_present(expected_present),
     .key(lookup_key),
     .column(lookup_column),
     .nonempty(lookup_nonempty),
-    .count(lookup_count),
     .bank(lookup_bank),
     .partner_bank(lookup_partner_bank)
   );
@@ -257,7 +241,6 @@
   assign operation = dequeue_cycle ? dequeue_hit : enqueue;
   assign op_queue = {row_service, lookup_key};
 
-  // an enqueue reads before its hold is known, and a held one drops the word
   assign table_read = dequeue_cycle ? dequeue_hit : enqueue_request & alloc_valid & lookup_nonempty;
 
   // free entries
--- a/rtl/slice/sched_enqueue_hold.sv	2026-12-25 19:07:41.017222716 +0000
+++ /dev/null
@@ -1,26 +0,0 @@
-module sched_enqueue_hold
-  import sched_pkg::*;
-(
-  input  logic                  clk,
-  input  logic                  rst,
-  input  logic                  dequeue_last,
-  input  logic [QUEUE_BITS-1:0] dequeue_queue,
-  input  logic                  enqueue_request,
-  input  logic [QUEUE_BITS-1:0] enqueue_queue,
-  output logic                  hold
-);
-
-  logic                  emptied_valid;
-  logic [QUEUE_BITS-1:0] emptied_queue;
-
-  always_ff @(posedge clk) begin
-    emptied_valid <= ~rst & dequeue_last;
-    emptied_queue <= dequeue_queue;
-  end
-
-  // an enqueue to the queue whose last entry the previous dequeue took waits
-  // one slot. without the hold it would start the queue afresh, because the
-  // counts already show the queue empty.
-  assign hold = enqueue_request & emptied_valid & (emptied_queue == enqueue_queue);
-
-endmodule
