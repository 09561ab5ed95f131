Response window of a core reset
===============================

A response that falls due in the first three cycles after ``rst_n`` falls
still leaves (Interface, "Resets", whose text only allowed it before this
change). No run of the testbench had a response due in the third of them,
so a design that stopped responses a cycle earlier passed every run.

In the RTL the core reset passes two synchronizer flops
(``sched_reset_sync``). The first takes the low ``rst_n`` at the edge that
ends cycle 1, and the synchronized reset is high from the start of cycle 3.
``grant_valid`` is a register of the dispatcher with a synchronous clear, so
the response computed in cycle 2 still leaves in cycle 3, and the register is
clear from cycle 4 on. The RTL therefore gives exactly the window of the
interface.

Case
----

The resets run now ends with two core resets timed from the transfer of a
lone pull (commit 0070e23). Worker 740 serves service 12, one request of
that service waits in slice 0, and ``rst_n`` falls so that the pull's grant
is due 10 cycles after its transfer, in the third and then in the fourth
cycle of the reset. The first grant must leave in exactly that cycle, and any
response during the second reset fails the grant port's check. From a trace
of the run in the project's simulator::

  108572 pull w740 credit 1
  108580: rst_n low from cycle 108580 for 4 cycles
  108582 resp w740 granted 1 code 0 svc 12 prio 1 tag bc0
  110709 pull w740 credit 1
  110716: rst_n low from cycle 110716 for 4 cycles

Copies of the RTL
-----------------

The early copy is the one of ``make response-window-fails``. Its grant
register has ``posedge rst`` added to its sensitivity, so it is cleared as the
synchronized reset rises, at the start of cycle 3. The late copy, made by
hand for this record only, clears the register with the synchronized reset
delayed by one more flop.

Results
-------

The resets run (``+test=resets +start=together``) ran in the project's
simulator and in Verilator, the bench before the case at commit 62c9958.
Verilator was built with the options of sign-off's bench check and with the
memory models of the own checks.

=============  ==========  ============================  ============================
Bench          RTL         Project's simulator           Verilator
=============  ==========  ============================  ============================
before         RTL         PASS, 110,559 cycles          PASS, 110,559 cycles
before         early copy  PASS                          not run
before         late copy   FAIL, cycle 7235              not run
with the case  RTL         PASS, 114,503 cycles          PASS, 114,503 cycles
with the case  early copy  FAIL, cycle 110637            FAIL, cycle 110637
with the case  late copy   FAIL, cycle 7235              not run
=============  ==========  ============================  ============================

The early copy fails once the sweep of the case's first reset has ended. That
reset fell in cycle 108580 in the trace above. The failing lines::

  early copy:  BENCH FAIL grant due in cycle 3 of a core reset did not leave (cycle 110637)
  late copy:   BENCH FAIL response during reset (cycle 7235)

The late copy fails in the fourth cycle of the first core reset under
traffic, before the new case runs, with the bench before the case as well.
A copy of the bench that runs the case first, ahead of any traffic, failed
on the late copy at the case's second reset, with ``response during reset``
in its fourth cycle, and passed on the RTL.

``make response-window-fails`` passed in 24 s and is a CI step. With the
bench before the case it failed, because the early copy passed. The
late-change bench on the patched RTL (``make eco-test``) passed all 11 runs,
its resets run with the case at 117,175 cycles. Only the resets run changed,
and no other run was repeated on the RTL.
