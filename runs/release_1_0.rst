Release 1.0
===========

Release 1.0 is built from commit 5d58d5e. A fresh clone of that commit
with an empty build folder ran, one after the other::

  make signoff     # both levels from the sources to GDS, the late change,
                   # the four whole sign-off runs and the own checks
  make release     # signoff run --release on the four configurations
  make handoff     # the hand-off views of both levels, frozen and patched

Rows 23 to 26 of the runs table are the four whole runs of ``make
signoff``. The layouts equal those of runs 15 to 18, figure for figure:
the stages rebuild the same databases from the same inputs.

Whole runs (``make signoff``, 03:06 to 04:24)
---------------------------------------------

===  ====================  ======================================================  =====================
#    Configuration         Verdict                                                 Mutants (all, control)
===  ====================  ======================================================  =====================
23   ``sched_slice``       SIGNOFF PASS, 29 passed                                 30 of 30, 20 of 20
24   ``sched_top``         SIGNOFF PASS, 30 passed                                 29 of 30, 19 of 20
25   ``sched_slice_eco``   SIGNOFF PASS, 30 passed                                 29 of 30, 20 of 20
26   ``sched_top_eco``     SIGNOFF OPEN, 30 passed, open: frozen                   29 of 30, 19 of 20
===  ====================  ======================================================  =====================

The checks that had nothing to judge were: ``frozen`` at both frozen
levels (they freeze nothing), ``antenna`` everywhere (ASAP7 has no antenna
rules), ``rebuilt`` (no committed view is listed), ``levels`` at the slice
(it holds no hardened block) and ``faults`` (no project fault is listed).
Lines and branches are covered to 100% in every configuration. ``make
signoff`` ends with exit status 2 and the line::

  not signed off, open items in signoff/pending: sched_top_eco

The open item is the ``tool:`` row of ``signoff/pending``::

  OPEN  frozen       0 of 1 items passed, 10 s
        error run: frozen.start is the final layout itself [open: tool: ...]

The frozen check was run again on its own in this build (``signoff run
signoff/sched_top_eco.toml --only frozen --out build/signoff/retry_frozen``,
sign-off 1.6d) and stopped with the same message. The top's final DEF is
byte-identical to the frozen one (``cmp``), as ``make eco-top`` checks.

Figures (sign-off)
------------------

==========================  ==============  ==============  ==============  ==============
Figure                      Run 23          Run 24          Run 25          Run 26
==========================  ==============  ==============  ==============  ==============
setup, SS                   +79.1 ps        +7.5 ps         +80.0 ps        +7.5 ps
hold, FF                    +9.2 ps         +11.3 ps        +9.5 ps         +11.3 ps
cells                       23,578          13,784          23,553          13,784
synthesized cells           18,879          8,048           18,456          8,048
utilization                 53.6%           55.4%           53.6%           55.4%
clock latency, SS           188.1 ps        421.6 ps        188.0 ps        421.6 ps
clock skew                  23.7 ps         25.9 ps         23.7 ps         25.9 ps
IR drop, worst rail         0.48%           1.49%           0.48%           1.49%
power                       51.7 mW         224.3 mW        51.7 mW         224.2 mW
grant rate, polled          391.4 M/s       391.4 M/s       391.4 M/s       391.4 M/s
pull-to-grant latency       11 cycles       11 cycles       11 cycles       11 cycles
ECO cells changed           --              --              37              --
==========================  ==============  ==============  ==============  ==============

The polled grant rate is 391.4 M/s since the testbench drives its resets
between clock edges (commit 0e71004); ``runs/signoff.csv`` still holds
392.2 from runs 19 to 22, which the ``record`` check accepts within its
tolerance, so the file was not rewritten.

Own checks (``make signoff``)
-----------------------------

Late change on the routed slice::

  frozen cells 26585, final cells 26560
  added 6, removed 31, resized 0, reconnected 16
  eco size: PASS, 53 cells changed, 0.20% against at most 3%
  Verdict: EQUIVALENT (exit 0)          (ECO netlist against the patched RTL)
  scan shift passed on 4 chains
  cmp build/sched_slice/sched_slice.lef build/eco/sched_slice/sched_slice.lef
  cmp build/sched_top/final.def build/eco/sched_top/final.def

Flat timing across both levels, every port path judged (slack in ns)::

                     frozen              patched
                     setup     hold      setup     hold
  func, SS           0.0406    0.0259    0.0395    0.0278
  func, FF           0.2227    0.0095    0.2221    0.0102
  shift, SS          1.0380    0.0259    1.0380    0.0278
  shift, FF          1.1446    0.0095    1.1446    0.0102

Scan shift passed through the 4 slice chains and the 20 top chains, frozen
and patched. The four-state reset run (``+test=latency``) passed on both
RTLs with a pull-to-grant latency of 11 cycles. The targets, on both
designs::

  utilization: slice 53.6%, target 52 to 56%: pass
  channels: 10.79, 10.79, 10.84 um, at most 12 um: pass
  SLVT build/sched_slice/final.v: 169 of 23578 cells, 0.7%, at most 25%: pass
  SLVT build/sched_top/final.v: 1218 of 13784 cells, 8.8%, at most 25%: pass
  IR drop VDD: slice 0.46% and top 1.27%, 1.72%, at most 3%: pass
  IR drop VSS: slice 0.48% and top 1.49%, 1.96%, at most 3%: pass
  every target met

On the patched design the top's VDD share reads 1.26%, the sum 1.72%.

Release bars (``make release``)
-------------------------------

``make release`` ran ``signoff run --release`` on each configuration, each
in a folder of its own (``build/signoff/release_NAME``), from 04:24 to
05:32::

  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not applicable:
    frozen, antenna, rebuilt, levels, faults
  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable:
    frozen, antenna, rebuilt, faults
  sched_slice_eco --release: SIGNOFF PASS sched_slice_eco: 30 passed; not
    applicable: antenna, rebuilt, levels, faults
  sched_top_eco --release: SIGNOFF FAIL sched_top_eco (not signed off): 30
    passed; failed: frozen; not applicable: antenna, rebuilt, faults
  release bars not met: sched_top_eco

A release run allows no open item, so the pending frozen check of the
patched top counts as failed there; every other check of that configuration
passed. The ``record`` check compared the figures with ``runs/signoff.csv``
and passed at all four (19 and 20 items).

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 48 files (826 MB) in ``build/handoff/frozen`` and
``build/handoff/eco``: for each level and set the GDS, LEF, Liberty at the
slow, typical and fast corners, netlist, SPEF at each corner, the SDC of both
modes and the final database. ``build/handoff/MANIFEST`` begins::

  commit 5d58d5ea5aeacd8f6cdd55e4d30b11ddca326eb7
  9601474fd6fc8289...  eco/sched_slice/sched_slice.gds
  56121a58fdf367c6...  eco/sched_slice/sched_slice.lef

The patched slice's LEF has the same hash as the frozen one. The SPEF files
of the three corners of one level share a hash, since one set of extraction
rules serves every corner (Integration notes, "Hand-off views").

Layout pictures
---------------

``make doc-pictures`` on this build drew the routed slice and top again.
They equal the pictures in ``doc/images`` (from runs 15 and 16) pixel for
pixel (``compare -metric AE`` gives 0 for both), so the committed pictures
stand for runs 23 and 24 too.

Earlier run and CI
------------------

A fresh clone of commit e4a6e97 ran ``make signoff`` from an empty build
folder on 2026-12-26 between 00:39 and 01:54, with the same verdicts (PASS,
PASS, PASS, OPEN on the frozen check only) and the same figures; its
release run was stopped when commit 0dedf12 superseded it, and a later
release run at 0dedf12 ended with the machine before it was done. Neither
build folder is kept, so no report of them is committed.

CI (``.ci/run`` on a fresh clone of commit 5d58d5e with an empty ``HOME``)
passed 17 of 17 steps in 19 minutes 31 seconds, beside ``make signoff``.

Correction (release 1.0.1)
--------------------------

This record and the README of release 1.0 said that the sign-off command
could not judge the patched top, and kept its frozen check as a ``tool:``
row. That was wrong. The ``frozen`` check compares a final layout with its
start, for a level that takes a fix. The late change leaves the top's own
layout as it is: its DEF, netlist and pins are the frozen ones, and only the
slice views under it are new. A ``[frozen]`` table on a level with nothing
changed has nothing to compare, and the command said so. The level is
signed off again on its unchanged files with the new views of the slice
below it, and without a ``[frozen]`` table. Release 1.0.1 does that
(``release_1_0_1.rst``). The figures of runs 23 to 26 above stand as they
were measured.
