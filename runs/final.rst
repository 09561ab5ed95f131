Whole runs with the extended testbench
======================================

After the testbench gained the runs for the surviving mutants, the clock
relations and errors under traffic, and the slice's checkers were bound in
an extra bench, the four configurations were run whole again, one at a
time, on the clean build (layouts of runs 15 to 18), at commit b6b6f6d, each
with ``--record``. Rows 19 to 22 of the runs table are these runs. The
layouts did not change, so the layout and timing figures equal those of runs
15 to 18.

A first attempt with ``make signoff`` at commit 7e81c04 failed at the slice's
coverage and mutants, because the slice's extra bench lacked the top's RTL
(``Cannot find file containing module: 'sched_top'``). The configurations
were mended in commit b6b6f6d, and the make run was stopped before the top.

====================  ===========================================  ========================
Configuration         Verdict                                      Mutants (all, control)
====================  ===========================================  ========================
``sched_slice_eco``   SIGNOFF PASS, 29 passed                      29 of 30, 20 of 20
``sched_top_eco``     SIGNOFF OPEN, 29 passed, open: frozen        29 of 30, 19 of 20
``sched_slice``       SIGNOFF PASS, 28 passed                      30 of 30, 20 of 20
``sched_top``         SIGNOFF PASS, 29 passed                      29 of 30, 19 of 20
====================  ===========================================  ========================

Lines and branches are covered to 100% in every configuration. The figures
that ``--record`` wrote equal those already in ``runs/signoff.csv``, so the
file did not change. The open
item of ``sched_top_eco`` is the tool row of ``signoff/pending``::

  OPEN  frozen       0 of 1 items passed, 6 s
        error run: frozen.start is the final layout itself [open: tool: ...]

That row is withdrawn in release 1.0.1, which signs the patched top off
without a ``[frozen]`` table, because its layout takes no change
(``release_1_0_1.rst``).

The four-state reset run passed on the frozen and on the patched RTL with
the extended testbench. CI (``.ci/run`` on a fresh clone with an empty
``HOME``) passed 17 of 17 steps at commit 7e81c04 in 22 minutes 52 seconds,
while the sign-off runs above shared the machine, and again at commit
ca96684 in 21 minutes 42 seconds, beside a second CI run.
