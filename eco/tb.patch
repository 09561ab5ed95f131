--- a/tb/sched_tb.sv	2026-12-25 22:20:47.072121036 +0000
+++ b/tb/sched_tb.sv	2026-12-25 22:24:29.863268261 +0000
@@ -1098,10 +1098,10 @@
     drain();
   endtask
 
-  // An enqueue that meets the dequeue of its queue's last entry is held for
-  // one slot, so the last of four back-to-back transfers comes two cycles
-  // later than for a queue one bit away, at the two offsets of exactly one
-  // enqueue slot. With two or three requests waiting nothing is held.
+  // After the late change an enqueue that meets the dequeue of its queue's
+  // last entry is no longer held, so the last of four back-to-back transfers
+  // comes at the same cycle as for a queue one bit away, at every offset.
+  // With two or three requests waiting nothing is held either.
   task automatic hold_offsets();
     longint control[4][SLICES];
     int pair = -1;
@@ -1139,11 +1139,13 @@
           end
           if (row == 0) control[o][p] = last[1][o][p];
         end
-        if (count != 2 || first > 2 || last[0][first + 1][p] - last[1][first + 1][p] != 2) begin
-          fail($sformatf("slice %0d service %0d key %0d: held at %0d offsets, not at the two of one slot", p,
+        if (count != 0) begin
+          fail($sformatf("slice %0d service %0d key %0d: held at %0d offsets after the late change", p,
                          trial_service[p], trial_key[p], count));
         end
-        if (pair < 0) pair = first;
+
+        // the offsets at which the dequeue meets the enqueue's slot
+        if (pair < 0) pair = 2;
       end
     end
 
@@ -1166,8 +1168,9 @@
     end
   endtask
 
-  // Ready is low while an enqueue is held, so a request three cycles behind
-  // a held one transfers a cycle later, at exactly one offset.
+  // After the late change no enqueue is held, so ready never falls for one
+  // and a request three cycles behind transfers at the same cycle at every
+  // offset.
   task automatic ready_after_hold();
     longint second[2][4][SLICES];
     for (int p = 0; p < SLICES; p++) begin
@@ -1189,7 +1192,7 @@
       for (int o = 0; o < 4; o++) begin
         if (second[0][o][p] > second[1][o][p]) count++;
       end
-      if (count != 1) fail($sformatf("slice %0d: ready fell after %0d held enqueues of four", p, count));
+      if (count != 0) fail($sformatf("slice %0d: ready fell after %0d enqueues of four after the late change", p, count));
     end
   endtask
 
@@ -1892,8 +1895,11 @@
     end
   endtask
 
+  `include "sched_tb_late_change.svh"
+
   task automatic directed();
     run_case_file("directed.mem");
+    late_change();
     summary_age();
     best_queue_change();
     worker_writes_under_pulls();
--- /dev/null
+++ b/tb/sched_tb_late_change.svh	2026-12-25 19:32:25.952199089 +0000
@@ -0,0 +1,58 @@
+  // enqueue in the slot that grants its queue's last entry
+
+  logic [255:0] late_change_words [CASE_WORDS];
+
+  // A request transferred 3 or 4 cycles after the pull that takes the last
+  // entry of its queue enters that queue in the slot of the dequeue.
+  task automatic late_change();
+    string folder;
+    string path;
+    int grant_offset = -1;
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases";
+    path = {folder, "/late_change.mem"};
+    foreach (late_change_words[i]) late_change_words[i] = '0;
+    $readmemh(path, late_change_words);
+    foreach (late_change_words[i]) begin
+      if (late_change_words[i][255:248] == OP_AGE && late_change_words[i][191:160] == 2) begin
+        int offset = int'(late_change_words[i][159:128]);
+        if (grant_offset < 0 || offset < grant_offset) grant_offset = offset;
+      end
+    end
+    if (grant_offset < 0) fail({"cannot read ", path});
+    configure_worker(54, 26);
+    configure_worker(55, 26);
+    for (int s = 0; s < SLICES; s++) begin
+      for (int gap = 4; gap >= 3; gap--) begin
+        longint pulls_before;
+        longint responses_before;
+        longint pulled;
+        longint entered;
+        longint asked;
+        push_request(s, 26, 1, 500);
+        wait_traffic_idle();
+        wait_cycles(12);
+
+        pulls_before = pull_transfers;
+        responses_before = response_count;
+        push_pull(54, 1, cycle + 4);
+        while (pull_transfers == pulls_before) @(posedge clk);
+        pulled = last_pull_transfer;
+        entered = pulled + gap;
+        push_request(s, 26, 1, 500, entered);
+        push_pull(55, 1, entered + grant_offset);
+
+        while (response_count < responses_before + 2) @(posedge clk);
+        asked = last_response_pull_cycle;
+        if (last_transfer[s] != entered) fail($sformatf("late change: request in slice %0d not transferred in cycle %0d", s, entered));
+        if (asked < entered + grant_offset || asked > entered + grant_offset + 1) begin
+          fail($sformatf("late change: pull transferred in cycle %0d, wanted from cycle %0d", asked, entered + grant_offset));
+        end
+        if (!last_response[11]) begin
+          fail($sformatf("late change: request of cycle %0d in slice %0d not granted to the pull %0d cycles later", entered, s,
+                         asked - entered));
+        end
+        wait_traffic_idle();
+        if (sb.pending() != 0) fail($sformatf("late change: %0d requests left in slice %0d", sb.pending(), s));
+      end
+    end
+  endtask
