Late change, testbench
======================

The late change removes the held enqueue from the slice (Plan, "After the
late change"). A request that enters its queue in the slot in which the
queue's last entry is granted must now be granted to a pull transferred 4
cycles after it (Interface, "After the late change"). The late-change test is
part of the directed run. In each slice it sends a request 4 and then 3 cycles
after the pull that takes the last entry of its queue, and a second pull,
transferred 4 cycles after the request or in the next dispatch slot, must be
granted it. The 4 cycles are read from the case file that the reference model
writes.

Both targets ran on the patched copy in ``build/eco/src``::

  make eco-test eco-test-frozen THREADS=2

The bench was built in Verilator, as the sign-off's bench check builds it,
since at that commit the simulator of the tools failed the grant_rate,
resets and errors runs on the frozen RTL as well, where Verilator passed them. In the resets run
``req0_ready`` was still high in the fourth cycle that the bench counts from
the fall of ``rst_n`` (``BENCH FAIL req0_ready high in reset (cycle 5148)``).
The cause, traced later, was the bench's reset written at a clock edge,
which the two simulators take at different edges (last section). The
directed run, which holds the new
test, was repeated in the simulator, where it behaves as in Verilator.

Patched RTL
-----------

Every run passed (``make eco-test``)::

  test=enqueue_rate: BENCH PASS
  test=grant_rate: BENCH PASS
  test=latency: BENCH PASS
  test=workload: BENCH PASS
  test=burst: BENCH PASS
  test=resets: BENCH PASS
  test=errors: BENCH PASS
  test=directed,cases=cases: BENCH PASS
  test=random,seed=1: BENCH PASS
  test=random,seed=2: BENCH PASS
  simulator, test=directed: BENCH PASS
  0 failed

Frozen RTL
----------

The directed run of the patched bench failed in its late-change test, at the
first trial, as it must (``make eco-test-frozen``, which succeeded)::

  test=directed,cases=cases: BENCH FAIL late change: request of cycle 20768 in slice 0 not granted to the pull 4 cycles later (cycle 20783)
  fails as expected
  simulator, test=directed: BENCH FAIL late change: request of cycle 19463 in slice 0 not granted to the pull 4 cycles later (cycle 19478)
  fails as expected

The cycle numbers differ between the two simulators, and the trial and the
offset are the same.

A sweep of the second pull's cycle in slice 0, made with a probe outside the
bench, gave the first pull that was granted the request. The patched column
was taken on the frozen RTL with the hold's output tied low. Pulls are
transferred only in every second cycle, so after a request sent an odd number
of cycles after the first pull the second pull falls in odd cycles from t.

=========================================  ==========  ===========
Request sent after the first pull          Frozen RTL  Patched RTL
=========================================  ==========  ===========
4 cycles, meets the dequeue in its slot    t + 6       t + 4
3 cycles, meets the dequeue in its slot    t + 7       t + 5
10 cycles, no dequeue in its slot          t + 4       t + 4
9 cycles, no dequeue in its slot           t + 5       t + 5
=========================================  ==========  ===========

Sign-off function checks
------------------------

The function checks ran on both patched design descriptions, with scratch
configurations that include each level's limits (``--only
lock,design,bench,coverage,mutants``). Every check passed, and all ten bench
runs passed at both levels. The frozen coverage was measured again with the
same configurations on the frozen descriptions. The frozen mutant figures
are those of the frozen design's last whole sign-off, which came before the
slice's internal assertions were restored, and were not rerun.

========================  ===========  ===========  ===========  ===========
Figure                    Top, frozen  Top, ECO     Slice,       Slice, ECO
                                                    frozen
========================  ===========  ===========  ===========  ===========
lines covered             825 of 827   820 of 822   418 of 418   413 of 413
branches covered          302 of 303   302 of 303   139 of 139   139 of 139
mutants caught, all       27 of 30     28 of 30     27 of 30     29 of 30
mutants caught, control   17 of 20     17 of 20     16 of 20     17 of 20
========================  ===========  ===========  ===========  ===========

The two lines left uncovered at the top are in the register port
(``sched_reg_port``), as before the change. The ten runs' wall times in the
bench check add up to 16.6 s at the top and 12.2 s at the slice, against
16.1 s at the top before the change and the budget of 40 s.

Only the function was checked here. The layout, timing and equivalence of the
patched slice are left to the physical ECO.

In the project's simulator
--------------------------

Once the testbench changed its resets between clock edges (Design review,
R4-3), every run passed in the project's simulator as well, and the targets
now run in it alone. At commit 0dedf12::

  make eco-test eco-test-frozen THREADS=4

  test=enqueue_rate: BENCH PASS
  test=grant_rate: BENCH PASS
  test=latency: BENCH PASS
  test=workload: BENCH PASS
  test=burst,start=mgmt_first: BENCH PASS
  test=resets,start=together: BENCH PASS
  test=crossings,start=core_first,mgmt_period_ns=10.3: BENCH PASS
  test=errors: BENCH PASS
  test=directed,cases=cases: BENCH PASS
  test=random,seed=1: BENCH PASS
  test=random,seed=2,errors: BENCH PASS
  0 failed
  test=directed,cases=cases: BENCH FAIL late change: request of cycle 19455 in slice 0 not granted to the pull 4 cycles later (cycle 19470)
  fails as expected

The late-change test still fails on the frozen RTL at its first trial.
