--- a/doc/interface.rst	2026-12-25 19:22:42.304820801 +0000
+++ b/doc/interface.rst	2026-12-25 19:23:02.895587927 +0000
@@ -413,3 +413,33 @@
 19 its ``mgmt_clk`` registers. Chains pass through inverting scan flops, so a
 pattern may come out inverted; the chain lengths and inversions are given by
 the layout's scan report.
+
+After the late change
+---------------------
+
+The slice takes one late change after sign-off (Plan, "Late change"). From
+then on an enqueue is never held. A request that enters its queue in the slot
+in which the slice takes that queue's last entry starts the queue afresh and
+becomes both its head and its tail. This is the case for a request transferred
+on ``reqN_`` 3 or 4 cycles after the transfer of the pull that is granted the
+queue's last entry.
+
+Such a request, transferred in cycle t while that slice's input buffer was
+empty, is visible to every pull whose transfer happens in cycle t + 4 or
+later. A pull of its service that is transferred then, and for which it is the
+best waiting request, is granted it. Before the change the enqueue waited one
+slot and the request was visible only from cycle t + 6.
+
+The ports, their timing and the other rules are unchanged. Three statements
+of the sections above change as follows.
+
+===============================  ==================================================
+Section                          After the late change
+===============================  ==================================================
+Pull dispatch, summary age       no enqueue is held, so the rule applies whenever
+                                 the input buffer was empty
+Request ports                    ready no longer falls for a held enqueue
+Cases that meet on one resource  an enqueue to a queue whose last entry is being
+                                 dequeued takes effect in its own slot and starts
+                                 the queue afresh
+===============================  ==================================================
--- a/doc/plan.rst	2026-12-26 11:13:57.704448931 +0000
+++ b/doc/plan.rst	2026-12-26 11:13:57.704631984 +0000
@@ -550,6 +550,45 @@
 must prove equivalent to the patched RTL, the top is rerouted only where the
 slice's new timing view demands it, and flat timing is rerun.
 
+After the late change
+~~~~~~~~~~~~~~~~~~~~~
+
+The change removes the held enqueue and adds no logic. A dequeue writes its
+capped count in its own cycle, so an enqueue in the next cycle to the queue
+whose last entry the dequeue took already finds the queue empty. It takes the
+path of any enqueue to an empty queue: no bucket-table read and no link write,
+and the new word has the new entry as head and tail. The entry pipeline sees
+the dequeue's word in flight as empty and gives the same result. The hold did
+no more than delay this enqueue by one slot.
+
+A pull transferred in cycle 0 reaches the slice's find-first in cycle 4 (see
+`Pull-to-grant pipeline`_). A request enters in the first enqueue cycle after
+its transfer, so the requests that meet the dequeue in its slot are those
+transferred in cycles 3 and 4. Such a request is now visible to pulls
+transferred 4 cycles after it, as early as a request that meets no dequeue of
+its queue. The hold had made that 6 cycles. Interface, "After the late
+change" gives the rule, and the directed run of the testbench checks it in
+every slice for both cycles.
+
+==========================  ===================================================
+Module                      Change
+==========================  ===================================================
+``sched_enqueue_hold``      removed, with its 10 registers (``u_hold``)
+``sched_slice``             the enqueue is no longer gated by the hold
+``sched_input_buffer``      the ``hold`` input is gone, so ready no longer
+                            falls for a held enqueue
+``sched_queue_lookup``      the count output and its row input are gone,
+                            because only the hold used them
+==========================  ===================================================
+
+No register is added and no other register changes. The removed logic fed
+the enqueue signal and the D input of ``req_ready``. At sign-off these paths
+had 183 ps (``u_input.req_ready``) and 335 ps (``u_hold.emptied_valid``) of
+setup slack at the slow corner. The slice's worst path, 79 ps from a
+bucket-table bank through SECDED and the bypass into the capped counts, does
+not pass through the hold, and the change only takes gates out of the cones
+that it touched.
+
 Reset fix (release 1.1)
 -----------------------
 
