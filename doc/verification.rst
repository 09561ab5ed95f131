Verification
============

The self-checking testbench ``tb/sched_tb.sv`` drives ``sched_top`` at its
ports and tests the slices where they stand. A scoreboard checks every
response online: each accepted request is granted exactly once, requests of
one slice and queue leave in order, the order and summary-age rules of
Interface, "Pull dispatch" hold, empty responses give the right reason, and
worker credit is accounted. The reference model (``model/sched_model.py``)
computes the expected outcome of the directed and error cases, which
``model/gen_cases.py`` writes to ``tests/cases`` (``make cases``).

Runs
----

=========================  ======================================================
Run                        Checks
=========================  ======================================================
``+test=enqueue_rate``     each slice alone at one request every two cycles,
                           drained at the full grant rate, over four allocator
                           wraps (``enqueue_mps``)
``+test=grant_rate``       all slices backlogged, pulls at full rate
                           (``grant_mps``), then with register polling
                           (``grant_polled_mps``)
``+test=latency``          lone pulls in both slot phases while every port
                           enqueues (``pull_to_grant_cycles``)
``+test=workload``         rate-matched traffic on four ports, the power
                           activity of sign-off
``+test=burst``            the held enqueue at eight offsets, all 512 entries of
                           every slice filled and drained
``+test=resets``           each reset alone in mid-traffic, both together, at
                           the minimum length, an access in the first cycle
                           after each, a management reset in each cycle of a
                           register crossing, the clearing sweep
``+test=errors``           every single and double flip of a bucket-table word,
                           link and worker-table parity, bits beyond each word
``+test=directed``         the directed cases of every serious review finding,
                           summary age at every offset, every service row and
                           every queue
``+test=random``           two seeds of random traffic with register writes
=========================  ======================================================

Sign-off runs the same bench on the RTL, on the synthesized and final
netlists from random start states, for coverage and for mutants. The RTL
coverage at RTL freeze is 100% of lines and branches of the slice and 99.75%
of lines and 99.66% of branches of the whole design. The mutant score is 27
of 30 over all modules and 16 of 20 in control logic at the slice, and 27 of
30 and 17 of 20 at the top (runs 12 and 14 of the runs table).

Known weaknesses
----------------

* A register access that completes after its request has fallen
  (``sched_reg_port.sv``, the only uncovered lines) needs a management reset
  within a few core cycles of the access, which the fixed clock phase of the
  bench never gives.
* ``mgmt_clk`` is exactly eight times the core period with one fixed phase,
  so the synchronizers see one phase relation only. A core reset is swept
  across a register crossing every four core cycles, not in every cycle.
* The grant counters never reach 2^32 in a run, so the captured high word is
  read only as zero, and the 64-bit wrap and the 16-bit saturation of the
  error counters are not exercised.
* The order rules are checked online only for requests that enter an idle
  port. Bursts get the exactly-once and order-in-queue checks and the model's
  expected outcomes.
* The held enqueue and the early fall of ``req_ready`` can be exercised but
  not observed at the ports.
* ``workload`` and ``random`` inject no errors.
* Mutant survivors: the high-word select of the register file (needs a
  counter above 2^32), the last-entry condition of the held enqueue, which has
  no effect visible at the ports, two reset terms of the allocator's group
  select, which matter only in the cycle after reset, and two count-array
  terms of single queues.
* The slice relies on ``deq_slot`` alternating in every cycle. Its internal
  assertions of that rule were removed, because they fired from random start
  states before the reset had acted, so the rule is now checked only by the
  bench's check that ``pull_ready`` is never high in two cycles in a row.
* A core reset between the core's acknowledge and the fall of ``reg_req``
  makes the core repeat the access after the sweep. Every register access is
  idempotent, so the repeat leaves the same state.
