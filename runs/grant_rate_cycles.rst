Cycle count of the grant_rate run
=================================

The grant_rate run of release 1.0 counted 15,815 cycles in the project's
simulator and 21,311 in Verilator, with the same traffic and the same
figures. The cause is in the testbench, and the RTL is not involved.

Cause
-----

The second half of the run polls one grant counter from a process started
by ``fork ... join_none``. The loop ran while ``polling`` was set, and
``polling`` was an automatic variable of the grant_rate task that only the
task wrote. Verilator gives a join_none process its own copy of an automatic
variable that the process only reads, so the loop never saw the flag
cleared. The language shares the variable with the process, and the
project's simulator does so. In Verilator the polling went on until
``$finish``, one read of counter 0 every 96 cycles, and it took turns with
the register reads that end the run, which doubled their time.

The runs were compared with ``+trace``, each log sorted by cycle. The two
agree up to cycle 9457. Both lose one pull slot to each polling read
(9073, 9169, 9265 and 9361). At 9459 Verilator loses another, and the project's
simulator does not::

  Verilator           9461 pull w107 credit 1
  project simulator   9459 pull w107 credit 1

A copy of the bench that printed each read of the polling loop, kept out of
the project, showed the flag cleared at cycle 9382. In the project's
simulator the read in flight ended at 9399 and no other started. In
Verilator the loop started its next read with the flag still set, so
``reg_req`` rose for an access that the other simulator never makes
(Verilator's log of the copy)::

  9382 polling cleared
  9399 reg done 1000 id 39
  9407 poll read, polling 1
  9495 reg done 1000 id 40

A small case of a task with an automatic flag, cleared after five clock
edges while a join_none loop only reads it, gives the same split. Verilator
looped on (14 loops ten edges later) and the project's simulator stopped at
5. A counter that the loop writes was shared in both simulators.

The measured windows of ``grant_mps`` and ``grant_polled_mps`` end before
cycle 9382, so both figures were the same in both simulators.

Fix
---

The flag is a module variable (``polling_on``, commit 2e37abb), which every
simulator shares with the forked process. After clearing it the run waits
for the traffic to go idle and 200 more cycles and then fails if more than
the one read in flight has ended since the stop. The check was seen to fail
in Verilator on a copy of the fixed bench with the flag put back into the
task::

  BENCH FAIL polling went on for 5 register accesses after its stop (cycle 9788)

The same copy passes in the project's simulator, which shares the variable,
so the check can fail only in a simulator that copies it.

Results
-------

Verilator built the bench with the options of the sign-off's bench build,
on the memory and clock-gate models that an earlier sign-off run wrote, and
without the sign-off's probes. The project's simulator ran it as the
``simulate`` macro of the tools include does, on the project's memory
models and ``flow/signoff/extra_models.v``. Every run used
``+period_ns=1.25``.

===========  =============  ============  =========  ================
Simulator    Cycles before  Cycles after  grant_mps  grant_polled_mps
===========  =============  ============  =========  ================
project's    15,815         15,815        400.0      391.4
Verilator    21,311         15,815        400.0      391.4
===========  =============  ============  =========  ================

The figures are the same before and after in both simulators. After the
fix the sorted traces of grant_rate are identical. All eleven runs of the
design's list passed in both simulators before and after the fix. After it
each counts the same cycles in both:

==========================================================  =======
Run                                                         Cycles
==========================================================  =======
``+test=enqueue_rate``                                      26,199
``+test=grant_rate``                                        15,815
``+test=latency``                                           9,495
``+test=workload``                                          33,335
``+test=burst +start=mgmt_first``                           55,887
``+test=resets +start=together``                            110,559
``+test=crossings +start=core_first +mgmt_period_ns=10.3``  87,656
``+test=errors``                                            154,039
``+test=directed``                                          102,751
``+test=random +seed=1``                                    42,087
``+test=random +seed=2 +errors``                            72,159
==========================================================  =======

The late-change patches still apply (``make eco-check``, the testbench's
hunks at line offsets). ``make eco-test`` passed all eleven runs of
the patched bench on the patched RTL in the project's simulator, with
grant_rate at 15,815 cycles (400.0 and 391.4 M/s).

Not run: the sign-off's own bench, coverage and mutant checks, the patched
bench in Verilator, and the counters run of the extra bench.
