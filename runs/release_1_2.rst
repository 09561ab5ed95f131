Release 1.2
===========

Release 1.2 is built from commit a22ad51. It keeps the RTL, the patches and
the function of release 1.1, and changes the layouts: hold repair at its
causes (``runs/hold_recovery.rst``), the slice outline derived again at 54%
and the top's channels narrowed to 5.4 um. The late change and the reset fix
ran again as ECOs on the new frozen layouts. A fresh clone of that commit
with an empty build folder ran, one after the other::

  make signoff SIGNOFF_RUN_FLAGS=--record
  make release
  make handoff

``--record`` wrote the main figures of the four whole runs into
``runs/signoff.csv``, which is committed from this build. Rows 42 to 45 of
the runs table are the four whole runs.

Build
-----

Every stage of both levels and of both ECOs was built again from the
sources. The frozen slice's placed and final DEFs, the frozen top's final
DEF and the final DEFs of both ECOs are byte for byte those of the
development build (row 41), which was built stage by stage, so the flow
repeats exactly at 8 threads. The project's own counts in ``make eco`` and
``make eco-top``::

  slice:  frozen cells 24016, final cells 23992
          added 5, removed 29, resized 0, reconnected 16
          eco size: PASS, 50 cells changed, 0.21% against at most 3%
  top:    registers: 3328, added 3, removed 0
          frozen cells 20319, final cells 20328
          added 12, removed 3, resized 0, reconnected 2
          eco size: PASS, 17 cells changed, 0.08% against at most 3%

Both ECO netlists were proved equivalent to their patched RTL, and scan
shift passed through 4 and 20 chains of the patched design.

Whole runs (``make signoff``, 17:01 to 18:22)
---------------------------------------------

===  ====================  =============================
#    Configuration         Verdict
===  ====================  =============================
42   ``sched_slice``       SIGNOFF PASS, 28 passed
43   ``sched_top``         SIGNOFF PASS, 29 passed
44   ``sched_slice_eco``   SIGNOFF PASS, 29 passed
45   ``sched_top_eco``     SIGNOFF PASS, 30 passed
===  ====================  =============================

``make signoff`` ended with ``sign-off passed on all four configurations``
and exit status 0. The patched slice's ``frozen`` check passed 6 of 6 items
and the patched top's 7 of 7, each with ``0 frozen.except names that match
no change``. The checks with nothing to judge were ``frozen`` at the frozen
levels, ``antenna`` everywhere, ``rebuilt``, ``levels`` at the slices,
``faults`` and ``record``, which ``--record`` writes instead of comparing.
The mutant draws and their survivors are those of release 1.1: the top and
the patched top catch 29 of 30 and 19 of 20, the patched slice 29 of 30.

==========================  ==========  ==========  ==========  ==========
Figure (sign-off)           run 42      run 43      run 44      run 45
==========================  ==========  ==========  ==========  ==========
setup at SS                 +66.2 ps    +18.9 ps    +64.0 ps    +19.5 ps
hold at FF                  +4.6 ps     +0.5 ps     +7.7 ps     +2.1 ps
placed cells                21,177      10,649      21,153      10,658
cell area (um2)             3,140.4     2,013.5     3,134.7     2,014.9
die area (um2)              15,864.9    121,516.5   15,864.9    121,516.5
power_mw                    51.64       223.99      51.61       223.88
IR drop, worst rail         0.48%       1.46%       0.48%       1.46%
ECO cells changed (goal)    --          --          34 (635)    15 (319)
==========================  ==========  ==========  ==========  ==========

The top's setup at SS is set by ``scan_in[0]`` into ``u_slice0`` and its
hold at FF by ``req1_data[103]`` into ``u_slice1``, where the top's own
sign-off reads the slices' views against the mean of its own registers
(``runs/hold_recovery.rst``). The slice's wire length grew by 3.6% (220,194
against 212,540 um) with the chains stitched by leaf.

Own checks
----------

On the frozen and on the patched design:

==================================  =========================  =========================
Check                               Frozen                     Patched
==================================  =========================  =========================
flat timing, setup at SS            +27.4 ps                   +27.4 ps
flat timing, hold at FF             +5.6 ps                    +7.4 ps
scan shift                          4 and 20 chains            4 and 20 chains
four-state reset run                BENCH PASS                 BENCH PASS
targets                             every target met           every target met
utilization, channels               53.8%, 5.37 to 5.42 um     the same
SLVT (slice, top)                   3.1%, 8.3%                 3.1%, 8.3%
IR drop VDD, VSS (sums)             1.92%, 1.85%               the same
hold cells (slice, top)             274, 206                   277, 206
==================================  =========================  =========================

The hold cells are counted by ``make cell-classes`` on the final DEFs
(``build/checks/cell_classes_*.txt``):

==================  ======  =====  =====  ======  =====
Level               Cells   Port   Scan   Memory  Other
==================  ======  =====  =====  ======  =====
slice               274     181    89     0       4
top                 206     119    86     0       1
patched slice       277     181    92     0       4
patched top         206     119    86     0       1
==================  ======  =====  =====  ======  =====

``make final-equivalence`` (commit 118f4e1, which adds it and changes no
input of the build) proved the routed netlists of the frozen slice and top
equal to their RTL, the top on both clocks: ``Verdict: EQUIVALENT``.

Release bars (``make release``)
-------------------------------

``make release`` ran ``signoff run --release`` on each configuration, each
in a folder of its own (``build/signoff/release_NAME``), from 18:22 to
19:31::

  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not
    applicable: frozen, antenna, rebuilt, levels, faults
  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable:
    frozen, antenna, rebuilt, faults
  sched_slice_eco --release: SIGNOFF PASS sched_slice_eco: 30 passed; not
    applicable: antenna, rebuilt, levels, faults
  sched_top_eco --release: SIGNOFF PASS sched_top_eco: 31 passed; not
    applicable: antenna, rebuilt, faults
  release bars met on all four configurations

The ``record`` check of each release run compared the figures with the
``runs/signoff.csv`` that the whole runs had just written.

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 48 files (809 MB) in ``build/handoff/frozen`` and
``build/handoff/eco``. The patched top's LEF is the frozen top's, since the
reset fix keeps the outline and the pins, and the patched slice's LEF is the
frozen slice's. The first manifest named the commit "with uncommitted
changes", because ``--record`` had rewritten ``runs/signoff.csv`` in the
clone and ``make doc-pictures`` had drawn the four pictures there. With
those files set aside, the manifest was written again from the same views::

  commit a22ad5196f9d219560aca4f66f08ac9787feb8d2
  3fe25ab473a61dc2...  eco/sched_top/sched_top.gds
  ebf00a5718634a2c...  eco/sched_top/sched_top.lef
  dd5cb616a13617df...  frozen/sched_top/sched_top.gds

Layout pictures
---------------

``make doc-pictures`` on this build drew the routed slice, the routed top,
the patched top and its changed cells marked in red, and the four pictures
in ``doc/images`` are committed from it (runs 42, 43 and 45).

CI
--

``.ci/run`` on fresh clones with an empty HOME and no other environment
than ``PATH``, held to 6 cores beside this build, passed 22 of 22 steps at
commit a22ad51 (29 minutes) and at commit 118f4e1 (30 minutes). After the
hold repair's option moved into the make include (commit 16668d6), which
rebuilt the development build's changed stages to the same DEFs and
netlists byte for byte, ``.ci/run`` passed 22 of 22 steps again on the whole
machine in 18 minutes.
