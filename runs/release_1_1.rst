Release 1.1
===========

Release 1.1 is built from commit 4f17574. It keeps release 1.0.1 and adds
the reset fix of design review R4-4: an RTL patch after the late change, a
scripted ECO on the routed top of 1.0.1 (``runs/eco_top.rst``), the
power-up run of the testbench with its model and case file
(``runs/powerup_run.rst``), and ``signoff/sched_top_eco.toml`` with a
``[frozen]`` table whose start is the routed top of 1.0.1 and with the ECO
size as its goal. A fresh clone of that commit with an empty build folder
ran, one after the other::

  make signoff SIGNOFF_RUN_FLAGS=--record
  make release
  make handoff

``--record`` wrote the main figures of the four whole runs into
``runs/signoff.csv``, which is committed from this build. Rows 32 to 35 of
the runs table are the four whole runs.

Build
-----

Every stage of both levels and of the late change was built again from the
sources. The frozen top's DEF is byte for byte that of release 1.0.1's build,
and the reset fix's ECO stage wrote the DEF of the development build (row
31) byte for byte. The equivalence check proved the ECO netlist equal to
the patched RTL. The project's own counts in ``make eco-top``::

  registers: 3328, added 3, removed 0
  cells added 13, removed 4, resized 0, moved 0
  frozen cells 24223, final cells 24233
  added 14, removed 4, resized 0, reconnected 2
  eco size: PASS, 20 cells changed, 0.08% against at most 3%
  scan shift passed on 20 chains

Whole runs (``make signoff``, 12:07 to 13:22)
---------------------------------------------

===  ====================  =============================  =====================
#    Configuration         Verdict                        Mutants (all, control)
===  ====================  =============================  =====================
32   ``sched_slice``       SIGNOFF PASS, 28 passed        30 of 30, 20 of 20
33   ``sched_top``         SIGNOFF PASS, 29 passed        29 of 30, 19 of 20
34   ``sched_slice_eco``   SIGNOFF PASS, 29 passed        29 of 30, 20 of 20
35   ``sched_top_eco``     SIGNOFF PASS, 30 passed        29 of 30, 19 of 20
===  ====================  =============================  =====================

``make signoff`` ended with ``sign-off passed on all four configurations``
and exit status 0. The patched top now has 30 checks that judge: its
``frozen`` check passed 7 of 7 items, with the four removed cells under
``except`` for placement and the three new flops under ``except`` for the
clock tree. The checks that had nothing to judge were ``frozen`` at the
frozen levels, ``antenna`` everywhere (ASAP7 has no antenna rules),
``rebuilt`` (no committed view is listed), ``levels`` at the slices,
``faults`` (no project fault is listed) and ``record``, which ``--record``
writes instead of comparing. Lines and branches are covered to 100% in
every configuration, and the mutant draws and survivors are those of
release 1.0.1.

Figures (sign-off)
------------------

==========================  ==============  ==============  ==============  ==============
Figure                      Run 32          Run 33          Run 34          Run 35
==========================  ==============  ==============  ==============  ==============
setup, SS                   +79.1 ps        +7.5 ps         +80.0 ps        +10.7 ps
hold, FF                    +9.2 ps         +11.3 ps        +9.5 ps         +11.3 ps
cells                       23,578          13,784          23,553          13,794
synthesized cells           18,879          8,048           18,456          8,163
registers                   3,745           3,325           3,735           3,328
utilization                 53.6%           55.4%           53.6%           55.4%
clock latency, SS           188.1 ps        421.6 ps        188.0 ps        421.7 ps
clock skew                  23.7 ps         25.9 ps         23.7 ps         25.9 ps
IR drop, worst rail         0.48%           1.49%           0.48%           1.49%
power                       51.7 mW         224.3 mW        51.7 mW         224.2 mW
grant rate, polled          391.4 M/s       391.4 M/s       391.4 M/s       391.4 M/s
pull-to-grant latency       11 cycles       11 cycles       11 cycles       11 cycles
ECO cells changed           --              --              37              18
==========================  ==============  ==============  ==============  ==============

Runs 32 to 34 equal runs 27 to 29 of release 1.0.1. Run 35 has the figures
of the development build's row 31. The patched top's worst setup path is the
one of release 1.0.1 (``pull_credit[3]`` to ``u_dispatcher.pull_credit_q[3]``),
3.2 ps better after the router moved wires near it.

Own checks (``make signoff``)
-----------------------------

Flat timing across both levels, every port path judged (slack in ns)::

                     frozen              patched
                     setup     hold      setup     hold
  func, SS           0.0406    0.0259    0.0400    0.0278
  func, FF           0.2227    0.0095    0.2227    0.0102
  shift, SS          1.0380    0.0259    1.0379    0.0278
  shift, FF          1.1446    0.0095    1.1445    0.0102

Scan shift passed through the 4 slice chains and the 20 top chains, frozen
and patched (chain 17 of the patched top holds 1,082 flops and chain 18
1,080). The four-state reset run (``+test=latency``) passed on both RTLs
with a pull-to-grant latency of 11 cycles. The targets were met on both
designs::

  utilization: slice 53.6%, target 52 to 56%: pass
  channels: 10.79, 10.79, 10.84 um, at most 12 um: pass
  SLVT build/eco/sched_slice/final.v: 169 of 23553 cells, 0.7%, at most 25%: pass
  SLVT build/eco/sched_top/final.v: 1218 of 13794 cells, 8.8%, at most 25%: pass
  IR drop VDD: slice 0.46% and top 1.26%, 1.72%, at most 3%: pass
  IR drop VSS: slice 0.48% and top 1.49%, 1.96%, at most 3%: pass
  every target met

Release bars (``make release``)
-------------------------------

``make release`` ran ``signoff run --release`` on each configuration, each
in a folder of its own (``build/signoff/release_NAME``), from 13:22 to
14:22::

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

``make handoff`` wrote 48 files (844 MB) in ``build/handoff/frozen`` and
``build/handoff/eco``. The patched top's GDS, netlist, database, SPEF and
Liberty are those of the reset fix's ECO, and its LEF is the frozen top's,
since the ECO keeps the outline and the pins. As in release 1.0.1, the first
manifest named the commit "with uncommitted changes", because ``--record``
had rewritten ``runs/signoff.csv`` in the clone. With that file set aside,
the manifest was written again from the same views::

  commit 4f17574cdf4c8a2c58ca6674e20d167893265ee5
  c4df6d4abf3fe53c...  eco/sched_top/sched_top.gds
  d763e7d1043bfaca...  eco/sched_top/sched_top.lef

Against release 1.0.1's manifest, only the patched top's GDS, database,
netlist, SPEF and Liberty differ, and the frozen top's GDS, whose records
differ in their date stamps as before.

Layout pictures
---------------

``make doc-pictures`` on this build drew the routed slice and top again,
equal to the committed pictures pixel for pixel (``compare -metric AE``
gives 0), and drew the patched top (``doc/images/sched_top_eco_routed.png``)
and its changed cells marked in red (``doc/images/sched_top_eco_cells.png``),
both of run 35, which are committed from this build.

CI
--

CI (``.ci/run`` on a fresh clone of commit 4f17574 with an empty ``HOME``,
held to 6 cores beside ``make signoff``) passed 21 of 21 steps in 26 minutes
12 seconds. The new steps are the power-up run failing on the RTL of release
1.0.1, the proofs of the register port's resets and the power-up run's
backdoor compare. On a fresh clone of commit 40a4907, which adds the records of this
build, it passed 21 of 21 steps in about 18 minutes, alone on the
machine, and on a fresh clone of commit 8fd03e7, after the macro for
``eco-top-equivalence-fails``, in about 19 minutes.

Release 1.0.1
-------------

Release 1.0.1 stays buildable from its commit, 08390b9. A checkout of that
commit holds its own flow, patches and sign-off configurations, and needs
nothing of release 1.1. It was not built again for this record; its build
from a clean checkout is in ``runs/release_1_0_1.rst``.

Commits after the release commit
--------------------------------

The commits after 4f17574 change records, documents, the pictures, the
tools' log excerpts and the target ``eco-top-equivalence-fails``, which is
not part of ``make signoff``, with the macro in ``tools/tools.mk`` that only
that target calls. No other file that the build or sign-off reads changed.
