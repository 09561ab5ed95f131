Final layout and sign-off
=========================

The final layout has the 96 nm gap between stacked macros, a buffer at each
scan output, no placement regions during the clock tree and a clock buffer
of its own for each macro. ``runs/signoff.csv`` holds its recorded figures.

Clock tree
----------

The tree has 412 buffers from the root buffer at the clock pin on the east
edge, plus one buffer for each macro. Latency is the mean arrival at the
register clock pins, taken midway between early and late.

==========================  =========  =========  =========
Figure (sign-off)           Slow       Typical    Fast
==========================  =========  =========  =========
mean latency                190.6 ps   139.2 ps   110.7 ps
==========================  =========  =========  =========

The skew between registers is 36.7 ps, and every port register lies within
19.4 ps of the mean arrival. The worst clock pin slew at the typical corner
is 30.2 ps. The macros' clock pins arrive 9 to 27 ps after the mean at the
slow corner.

Timing
------

Hold repair at both corners added about 2,900 buffers, most of them on the
fakeram inputs, which ask 50 ps of hold, and on the scan chains.

=========================  ============  ============  ============
Slack (sign-off)           Slow          Typical       Fast
=========================  ============  ============  ============
setup, func                +98.1 ps      +192.7 ps     +232.8 ps
hold, func                 +18.2 ps      +11.5 ps      +8.4 ps
=========================  ============  ============  ============

The shift mode has the same hold slacks and over 4.6 ns of setup slack.

Layout
------

=========================  ======================
Figure                     Value
=========================  ======================
cells (no fill or taps)    24,138, 3,407.3 um2
utilization                57.2%
global route overflow      0
router violations          0
wire length                212,258 um, M2 to M6
DRC (judged rules)         0
=========================  ======================

The 16,128 DRC markers in rules that stock blocks break too are not judged
by sign-off.

Sign-off
--------

The whole run failed on the checks that need the testbench: bench,
coverage, mutants, gatesim, power and ir, and the goal
``bench_enqueue_mps`` that the bench measures. The testbench runs the top,
whose RTL holds the ``fakeram_256x64`` and ``fakeram7_2048x39`` memories,
and the slice's sign-off configuration names only the slice's own
macros::

  ERROR bench  error run: the bench does not build: %Error-MODMISSING:
  rtl/common/sched_sram.sv:20:5: Cannot find file containing module:
  'fakeram_256x64' (a macro needs its [[macro]] entry, ...)

All other checks passed: placement, grid, size, structure, macros, design,
crossings, equiv, rtl, electrical, parasitics, slack, corners, lvs, routing,
drc, exceptions, clocks, constrained and sdc.

A copy of the configuration that also names the two memories was run whole
on the same layout, outside the project. Bench, coverage, power, ir and the
goal then passed: 51.6 mW, of which 48.3 mW is in the macros, a static drop
of 0.54% (3.75 mV) against the limit of 1%, and 400 enqueues per
microsecond. These figures rest on the typical-only fakeram models and are
estimates. That run still failed on items outside the layout:

- design: the two memories are missing from the design description's macros.
- gatesim: every run fails from random starts on the synthesized netlist as
  well as on the final one (``BENCH FAIL response for w1917 without a pull
  (cycle 0)``).
- mutants: 25 of 30 mutants caught, 83.3% against 85%.
- record: the bench's figures are not yet in ``runs/signoff.csv``.

The final netlist was also proved equal to the RTL, with scan held off, by
the same equivalence flow that ``make slice-eqcheck`` runs on the placed
netlist.
