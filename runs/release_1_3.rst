Release 1.3
===========

Release 1.3 is built from commit 6a35a51. It keeps the RTL, the patches and
the function of release 1.2, adds a pool of spare cells to the base layers
of both levels, and makes the late change and the reset fix again by
rewiring alone (``runs/spare_pool.rst``). A fresh clone of that commit with
an empty build folder ran, one after the other::

  make signoff SIGNOFF_RUN_FLAGS=--record
  make release
  make handoff

``--record`` wrote the main figures of the four whole runs into
``runs/signoff.csv``, which is committed from this build. Rows 48 to 51 of
the runs table are the four whole runs.

Build
-----

Every stage of both levels and of both ECOs was built again from the
sources. The final DEFs of the frozen and patched slice and top and the
slice's GDS are byte for byte those of the development build (rows 46 and
47). The pool and the changes::

  slice:  spares: 22 islands, 9 of them on grid points, 308 cells
          spares: 10 new cells mapped, 26 cells retired, 2 pins held
          constant, 0 nets emptied
          routed: 12 nets below M4, 0 with wires above it
          frozen cells 24348, final cells 24348
          added 0, removed 0, resized 0, reconnected 7
  top:    spares: 21 islands, 13 of them on grid points, 294 cells
          spares: 17 new cells mapped, 0 cells retired, 0 pins held
          constant, 0 nets emptied
          routed: 30 nets below M4, 0 with wires above it
          frozen cells 20770, final cells 20770
          added 0, removed 0, resized 0, reconnected 19

The late change's ten new cells are tie-low cells of the netlist change,
which become two pins held at 0 from an island's tie net once the constants
are carried forward; it uses no spare. The reset fix takes 8 inverters, 4
NAND2, 2 AOI21 and 3 flops. Both ECO netlists were proved equivalent to
their patched RTL (the top's with the three spare flops under their
registers' names), and scan shift passed through 4 and 20 chains of the
patched design.

Whole runs (``make signoff``, 21:47 to 23:02)
---------------------------------------------

===  ====================  =============================
#    Configuration         Verdict
===  ====================  =============================
48   ``sched_slice``       SIGNOFF PASS, 28 passed
49   ``sched_top``         SIGNOFF PASS, 29 passed
50   ``sched_slice_eco``   SIGNOFF PASS, 29 passed
51   ``sched_top_eco``     SIGNOFF PASS, 30 passed
===  ====================  =============================

``make signoff`` ended with ``sign-off passed on all four configurations``
and exit status 0. The patched slice's ``frozen`` check passed 8 of 8 items
and the patched top's 11 of 11, with ``base_layers``, ``clock_tree``,
``ports``, ``pins``, ``pin_order`` and ``outline`` kept and the layers M5
and M6 (slice) and M5 to M9 (top) held. The checks with nothing to judge
were ``frozen`` at the frozen levels, ``antenna`` everywhere, ``rebuilt``,
``levels`` at the slices, ``faults`` and ``record``, which ``--record``
writes instead of comparing. The mutant draws and their survivors are those
of release 1.2.

==========================  ==========  ==========  ==========  ==========
Figure (sign-off)           run 48      run 49      run 50      run 51
==========================  ==========  ==========  ==========  ==========
setup at SS                 +86.1 ps    +22.5 ps    +85.4 ps    +26.6 ps
hold at FF                  +5.2 ps     +8.1 ps     +5.4 ps     +8.1 ps
placed cells                21,509      11,100      21,509      11,100
cell area (um2)             3,185.1     2,071.5     3,185.1     2,071.5
die area (um2)              15,864.9    121,516.5   15,864.9    121,516.5
power_mw                    51.69       224.23      51.69       224.22
IR drop, worst rail         0.48%       1.46%       0.48%       1.46%
nets rewired (frozen)       --          --          12          30
ECO cells changed (goal)    --          --          0 (635)     0 (319)
==========================  ==========  ==========  ==========  ==========

The patched levels' synthesized netlists are those of the patched RTL
mapped onto the pool's kinds, 30,175 and 14,366 cells, within the size
check's 1.5 times the locked cell counts.

Own checks
----------

On the frozen and on the patched design:

==================================  =========================  =========================
Check                               Frozen                     Patched
==================================  =========================  =========================
flat timing, setup at SS            +36.4 ps                   +36.4 ps
flat timing, hold at FF             +8.0 ps                    +8.0 ps
scan shift                          4 and 20 chains            4 and 20 chains
four-state reset run                BENCH PASS                 BENCH PASS
targets                             every target met           every target met
utilization, channels               54.1%, 5.37 to 5.42 um     the same
SLVT (slice, top)                   1.7%, 4.0%                 1.7%, 4.0%
IR drop VDD, VSS (sums)             1.92%, 1.85%               the same
spare reach (slice, top)            22.8, 22.6 um              22.8, 22.6 um
hold cells (slice, top)             262, 309                   262, 309
==================================  =========================  =========================

``make final-equivalence``, run on this build after the release bars,
proved the routed netlists of the frozen slice and top, spares included,
equal to their RTL, the top on both clocks: ``Verdict: EQUIVALENT`` twice.

The cells by class (``build/checks/cell_classes_*.txt``), against release
1.2, in um2:

=======================  ========  ========  ========  ========
Class                    Slice     Slice     Top       Top
                         1.3       1.2       1.3       1.2
=======================  ========  ========  ========  ========
synthesized logic        1,546.3   1,544.0   569.8     568.1
flops                    1,369.7   1,367.6   1,213.9   1,214.0
clock tree               51.8      52.4      35.1      35.1
setup and design repair  157.2     149.1     193.2     177.9
hold repair              24.3      25.3      26.9      18.3
spare cells              34.0      --        32.5      --
=======================  ========  ========  ========  ========

Against 1.2 the slice's setup and design repair grew by 5.4% and the top's
by 8.6%, and the top's hold repair by 47% (309 cells against 206). The
islands are put in after legalization and push their neighbours aside, and
the trees built after them differ. The slice's own insertion delay fell
from 186.0 to 168.4 ps at SS, and the top's tree, which meets the slices'
clock pins within its skew bound, clocks the slices' registers 19 to 31 ps
ahead of its own mean (1 to 13 ps in 1.2)::

  slow u_slice0 clk 186.8 ps, its registers at 355.2 ps
  slow u_slice2 clk 175.1 ps, its registers at 343.3 ps
  clk slow: 3260 registers, latency 366.7 to 384.7 ps, mean 374.5 ps

38 of the top's hold cells now start at slice outputs, none in 1.2, and the
top's port inputs took 177 delay cells against 119. Beyond the pool's own
34.0 and 32.5 um2, the slice's standard-cell area is 10.8 um2 above 1.2's
and the top's 25.5 um2. The slice's power is 0.053 mW above 1.2's, of
which the pool draws 0.022 mW; the top's ``power_mw`` is 0.242 mW above,
of which the pools of the top and the four slices draw 0.109 mW. This
target of the release is missed, and no attempt to recover the difference
was made.

The masks that each change alters, from ``make handoff``
(``build/handoff/eco/NAME/NAME_changed_masks.txt``)::

  sched_slice  changed masks: M2, V1, V2, M3, V3, M4
               base layers changed: none
               metal above M4 or cut above V3 changed: none
  sched_top    changed masks: M2, V1, V2, M3, V3, M4
               base layers changed: none
               metal above M4 or cut above V3 changed: none

The top's list takes in the patched slices, which its GDS holds.

Release bars (``make release``)
-------------------------------

``make release`` ran ``signoff run --release`` on each configuration, each
in a folder of its own (``build/signoff/release_NAME``), from 23:02 to
00:14::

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

``make handoff`` wrote 56 files (796 MB) in ``build/handoff/frozen`` and
``build/handoff/eco``: the views of release 1.2's set, and for each patched
level its changed-mask list, spare map, list of used spares and picture of
the base. The masks were compared in 24 s (slice, 35 layers) and 140 s
(top, 43 layers, 1.4 GB at most). The patched LEFs are the frozen ones. The
first manifest named the commit "with uncommitted changes", because
``--record`` had rewritten ``runs/signoff.csv`` in the clone; with that file
set aside the manifest was written again from the same views::

  commit 6a35a51c77fb3335909da337f062ac31b55b602e
  c34316e57ce8a524...  eco/sched_slice/sched_slice.gds
  8854d003395d18ca...  eco/sched_slice/sched_slice_changed_masks.txt
  e6579300654f623d...  eco/sched_top/sched_top_changed_masks.txt

Layout pictures
---------------

``make doc-pictures`` on this build drew the routed slice, the routed top,
the patched top with its rewired cells marked, and the bases of both levels
with their spares, the used ones in red; the six pictures in ``doc/images``
are committed from it (runs 48, 49 and 51).

CI
--

``.ci/run`` on a fresh clone of commit a758219, which adds the records of
this build and changes no input of it but the cell count's table of spare
kinds, with an empty HOME and no other environment than ``PATH``, passed
24 of 24 steps in 24 minutes on the whole machine. The two new steps are
the reach check on a placed slice cut to one island and the changed-mask
list of a slice with one cell moved, both of which must fail.
