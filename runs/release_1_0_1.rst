Release 1.0.1
=============

Release 1.0.1 is built from commit 08390b9. It changes no design file of
release 1.0. The patched top is signed off again on the frozen top's own
files, and the testbench carries two fixes from the reading of 1.0. A fresh
clone of that commit with an empty build folder ran, one after the other::

  make signoff SIGNOFF_RUN_FLAGS=--record
  make release
  make handoff

``--record`` wrote the main figures of the four whole runs into
``runs/signoff.csv``, which is committed from this build. Rows 27 to 30 of
the runs table are the four whole runs.

The patched top
---------------

Release 1.0 kept the patched top (``sched_top_eco``) open on a ``tool:``
row, because its ``frozen`` check stopped with "frozen.start is the final
layout itself". That check compares a final layout with its start, for a
level that takes a fix. The late change leaves the top's own layout as it
is, so a ``[frozen]`` table there had nothing to compare, and the row was a
mistake of the project, not a fault of the sign-off command
(``release_1_0.rst``, "Correction").

``signoff/sched_top_eco.toml`` now has no ``[frozen]`` table. It reads the
top's DEF and synthesized netlist where the top's build wrote them
(``build/sched_top/final.def``, ``build/sched_top/synth.v``), with the
patched slice's LEF, Liberty at the three corners, GDS and sign-off report,
and the top's GDS merged with the patched slice's GDS
(``build/eco/sched_top/final.gds``). ``signoff/pending`` is gone, and
``make eco-top`` no longer copies the top's files or compares them by
``cmp``. It keeps one comparison, of the patched slice's LEF with the
frozen one: the top's database holds the abstract it was routed on, and the
top's timing on the patched views, its hand-off Liberty and the flat timing
read that database, which is valid for the patched slice only while the
abstract is the same.

A whole run of the new configuration on the development build passed before
the release build (``SIGNOFF PASS sched_top_eco: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``).

Whole runs (``make signoff``, 08:07 to 09:25)
---------------------------------------------

===  ====================  =============================  =====================
#    Configuration         Verdict                        Mutants (all, control)
===  ====================  =============================  =====================
27   ``sched_slice``       SIGNOFF PASS, 28 passed        30 of 30, 20 of 20
28   ``sched_top``         SIGNOFF PASS, 29 passed        29 of 30, 19 of 20
29   ``sched_slice_eco``   SIGNOFF PASS, 29 passed        29 of 30, 20 of 20
30   ``sched_top_eco``     SIGNOFF PASS, 29 passed        29 of 30, 19 of 20
===  ====================  =============================  =====================

``make signoff`` ended with ``sign-off passed on all four configurations``
and exit status 0. The checks that had nothing to judge were ``frozen`` at
the frozen levels and the patched top (they freeze nothing), ``antenna``
everywhere (ASAP7 has no antenna rules), ``rebuilt`` (no committed view is
listed), ``levels`` at the slices (they hold no hardened block), ``faults``
(no project fault is listed) and ``record``, which ``--record`` writes
instead of comparing. Lines and branches are covered to 100% in every
configuration.

Figures (sign-off)
------------------

==========================  ==============  ==============  ==============  ==============
Figure                      Run 27          Run 28          Run 29          Run 30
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

The figures equal those of runs 23 to 26. ``runs/signoff.csv`` now holds
391.4 M/s for the polled grant rate (392.2 before) and the power of this
build (51.72, 51.69 and 224.30 mW against 51.70, 51.67 and 224.21).

Own checks (``make signoff``)
-----------------------------

Late change on the routed slice::

  frozen cells 26585, final cells 26560
  added 6, removed 31, resized 0, reconnected 16
  eco size: PASS, 53 cells changed, 0.20% against at most 3%
  Verdict: EQUIVALENT (exit 0)          (ECO netlist against the patched RTL)
  scan shift passed on 4 chains
  cmp build/sched_slice/sched_slice.lef build/eco/sched_slice/sched_slice.lef

The top on the patched views (``make eco-top``)::

  slow: setup wns 17.5 ps, hold wns 33.2 ps
  fast: setup wns 211.9 ps, hold wns 10.6 ps

Flat timing across both levels, every port path judged (slack in ns)::

                     frozen              patched
                     setup     hold      setup     hold
  func, SS           0.0406    0.0259    0.0395    0.0278
  func, FF           0.2227    0.0095    0.2221    0.0102
  shift, SS          1.0380    0.0259    1.0380    0.0278
  shift, FF          1.1446    0.0095    1.1446    0.0102

Scan shift passed through the 4 slice chains and the 20 top chains, frozen
and patched. The four-state reset run (``+test=latency``) passed on both
RTLs with a pull-to-grant latency of 11 cycles. The targets were met on
both designs, with the figures of release 1.0::

  utilization: slice 53.6%, target 52 to 56%: pass
  channels: 10.79, 10.79, 10.84 um, at most 12 um: pass
  SLVT build/sched_slice/final.v: 169 of 23578 cells, 0.7%, at most 25%: pass
  SLVT build/sched_top/final.v: 1218 of 13784 cells, 8.8%, at most 25%: pass
  IR drop VDD: slice 0.46% and top 1.27%, 1.72%, at most 3%: pass
  IR drop VSS: slice 0.48% and top 1.49%, 1.96%, at most 3%: pass
  every target met

Release bars (``make release``)
-------------------------------

``make release`` ran ``signoff run --release`` on each configuration, each
in a folder of its own (``build/signoff/release_NAME``), from 09:25 to
10:19::

  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not
    applicable: frozen, antenna, rebuilt, levels, faults
  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable:
    frozen, antenna, rebuilt, faults
  sched_slice_eco --release: SIGNOFF PASS sched_slice_eco: 30 passed; not
    applicable: antenna, rebuilt, levels, faults
  sched_top_eco --release: SIGNOFF PASS sched_top_eco: 30 passed; not
    applicable: frozen, antenna, rebuilt, faults
  release bars met on all four configurations

The ``record`` check of each release run compared the figures with the
``runs/signoff.csv`` that the whole runs had just written.

Hand-off (``make handoff``)
---------------------------

``make handoff`` wrote 48 files (826 MB) in ``build/handoff/frozen`` and
``build/handoff/eco``. The patched top's netlist, database and SPEF are the
frozen top's, and its GDS and timing views are those made with the patched
slices. The first manifest named the commit "with uncommitted changes",
because ``--record`` had rewritten ``runs/signoff.csv`` in the clone. With
that file set aside, the manifest was written again from the same views::

  commit 08390b910c37bd89eb20e560656daa94e785a34f
  9601474fd6fc8289...  eco/sched_slice/sched_slice.gds
  56121a58fdf367c6...  eco/sched_slice/sched_slice.lef

Every view has the hash that it had in release 1.0's hand-off but the two
GDS files of the top, whose records differ from those of release 1.0 only in
the date stamps of the library and the cells (read record by record with a
short script that was not committed).

Layout pictures
---------------

``make doc-pictures`` on this build drew the routed slice and top again.
They equal the pictures in ``doc/images`` pixel for pixel (``compare
-metric AE`` gives 0 for both), so the committed pictures stand for runs 27
and 28 too.

Checks added after the release commit
-------------------------------------

``make mutant-proofs`` (``mutant_proofs.rst``) was added after commit
08390b9 and is not part of ``make signoff``. It passed on the main line at
commit e078980. The commits after 08390b9 change records, documents, the
tools list and that target, and no file that the build or sign-off reads.

CI
--

CI (``.ci/run`` on a fresh clone of commit 08390b9 with an empty ``HOME``)
passed 18 of 18 steps in 19 minutes 18 seconds, beside ``make signoff``.
On a fresh clone of commit ecfac16, which adds the records and the mutant
proofs, it passed 18 of 18 steps in 14 minutes 37 seconds, alone on the
machine.
