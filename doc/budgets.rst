Budgets
=======

Each partition is closed against the budgets below, and each level's
sign-off holds it to them. The measured figures come from runs 72 (slice)
and 73 (top) of the runs table (``runs/README.rst``), the 800 MHz build of
release 1.5, unless a figure names another run. Power and IR drop rest on the typical-only fakeram views and
the estimated macro power of the specification, so they are estimates.

Port budgets
------------

An outside delay is the share of the period that the other side of the
boundary takes, and the inside share is the rest. The slice's budgets count
from the mean clock arrival at the slice's registers.

The block's budgets (``sched_top``) count from the mean clock arrival over
the registers of both levels. The request ports end at slice registers, and
chip integration sees one block with one clock reference, so the reference
must include the slices. Flat timing (``make flat-timing``) times every port
path of the flat design against that mean, in both modes at the slow and
fast corners, and gives each a verdict.

The top's own sign-off reads the slices as their timing views, so its mean
covers the top's registers alone. In release 1.1 the tree clocked those
later than the block's mean, by 39 ps at the fast corner (255.3 against
216.6 ps) and 62 ps at the slow corner (421.6 against 359.8 ps, run 16), and
the pull worker registers 43 ps after the block's mean at FF. The views
alone then overstate the pull inputs' hold slack, so the top's constraints
hold the pull inputs from 60 ps ahead of the top's own mean, and the flat
run checks the result against the block's reference. In release 1.2 the
slices' registers arrive at 355.9 to 367.5 ps at the slow corner and the
top's own at 368.8 ps on average (212.5 to 226.5 and 211.7 ps at the fast
corner, the flow's final figures), so the two means lie within 8 ps of each
other, and the 60 ps is more than the offset needs. It is kept as in 1.1
for this release.

The 900 MHz grade derives the figure again from its own flat timing
(``make GRADE=900 flat-timing``, which gives clk's mean arrival over the
registers of both levels, over the top's own and over the pull registers,
midway between early and late as the constraints' reference takes it). In
the grade's first build, with the 60 ps of 1.1, the means at FF were
208.7 ps over both levels (18,332 registers) and 212.1 ps over the top's
own (3,272), so the top's mean lies 3.4 ps after the block's; in release
1.3 the same run gives 218.4 and 222.4 ps, 4.0 ps. The grade holds the
pull inputs 10 ps ahead of the top's mean (``SCHED_PULL_HOLD_PS``): the
3.4 ps rounded up, and 6 ps for hold that reads worse in a flat session
than in a block alone. That is no kinder than flat timing shows, and flat
timing of the grade then judges the pull inputs against the block's own
reference. In the grade's build of release 1.4 (run g7 of the runs record
``speed_grade_900.rst``) the top's mean lies 4.5 ps ahead of the block's at
FF (202.2 against 206.7 ps), so the 10 ps is stricter than needed. In
release 1.5 the top's mean lies 7.2 ps after the block's at FF in the grade
(234.0 against 226.8 ps) and 0.5 ps after it at 800 MHz (217.7 against
217.2 ps), both within the lead that each grade holds. The 60 ps had
put 220 ps of hold delay at SS on ``pull_valid``, which missed setup by
9.7 ps; with 10 ps the pull inputs leave the top's worst paths. The 800 MHz
grade keeps its 60 ps.

The grade's budgets follow its period of 1111 ps:

==============================================  ============  ============
Ports                                           800 MHz       900 MHz
==============================================  ============  ============
top ``req*`` in / out                           600 / 560 ps  534 / 498 ps
slice ``req_*`` in / ``req_ready`` out          640 / 600 ps  574 / 538 ps
slice east edge in and out (70% outside)        875 ps        777.7 ps
top pull in and grant out (65%)                 812.5 ps      722.2 ps
scan ports, functional mode (50%)               625 ps        555.5 ps
crossings between clocks, resets to first flop  1250 ps       1111 ps
==============================================  ============  ============

The request budgets scale with the period and round up to the whole ps, so
that they meet the specification's 533 and 498 ps; the shares round up to
a tenth of a ps. The 40 ps between the top's request budget and the
slice's are port buffer and wire, which do not scale.

.. list-table:: ``sched_slice``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Inside
   * - ``req_*`` (west)
     - 640 ps
     - 600 ps
     - 610 / 650 ps
   * - ``deq_*``, ``stat_inject*``, ``rst_n`` in; ``resp_*``, ``sum_*``,
       ``stat_*`` out (east)
     - 875 ps
     - 875 ps
     - 375 ps (30%)
   * - ``scan_*``, functional mode
     - 625 ps
     - 625 ps
     - 625 ps
   * - every port, shift mode
     - 5 ns
     - 5 ns
     - 5 ns

The west ports take the top's request budget (600 ps in, 560 ps out) plus
40 ps for the top's port buffer and wire. On the east side the slice keeps 30%
of the period and the top 70%, because the top's share includes the wire
across the east column. Every slice-top signal is a register at both ends.

.. list-table:: ``sched_top``
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input delay
     - Output delay
     - Inside
   * - ``reqN_*`` (west)
     - 600 ps
     - 560 ps
     - 650 / 690 ps
   * - ``pull_*``, ``grant_*`` (east)
     - 812.5 ps (65%)
     - 812.5 ps (65%)
     - 437.5 ps
   * - ``reg_*`` (south, ``mgmt_clk``)
     - 4 ns
     - 4 ns
     - 6 ns
   * - clocks, resets, scan, and every port in shift mode
     - 50%
     - 50%
     - 50%

Clock latency and skew
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (slow corner)
     - ``sched_slice``
     - ``sched_top``
     - Limit
   * - mean latency of ``clk`` at the level's registers (flow)
     - 192.9 ps
     - 364.2 ps
     -
   * - spread of the level's registers (flow)
     - 29.7 ps
     - 31.6 ps
     -
   * - port registers from the mean arrival (sign-off)
     - 15.1 ps
     - 6.5 ps
     - 62.5 ps

The registers include the spare flops, 21 in the slice and 23 at the top,
which the tree clocks like every other. Release 1.3 gave 382.1 ps of mean
latency at the top and 195.7 ps in the slice (runs 48 and 49).

The top's tree reaches the slices' clock pins early by the insertion delay
of the slices' timing views. In release 1.1 the slices' registers still
arrived before the top's, so that the mean over both levels lay 39 ps (FF)
to 62 ps (SS) ahead of the top's own mean (run 16). In release 1.2 the
slices' registers lay 1 to 13 ps ahead of the top's own mean at SS, and in
release 1.3 they lay 19 to 31 ps ahead, since the slice's own insertion
delay fell from 186 to 168 ps and the tree meets its pins within its skew
bound. In release 1.5 they lie 2 to 12 ps ahead at 800 MHz (352.4 to 362.1
ps against 364.2 ps). Paths across the boundary are repaired at
the top against the views, and flat timing of both levels (``make
flat-timing``) checks them with every port path.

IR drop and power
-----------------

The static IR limit of 3% per rail is shared as 1% inside a slice and 2% at
the top, because the two drops add.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``sched_slice``
     - ``sched_top``
     - Sum
   * - IR drop, VDD
     - 0.51% (limit 1%)
     - 1.42% (limit 2%)
     - 1.93% (limit 3%)
   * - IR drop, VSS
     - 0.53% (limit 1%)
     - 1.30% (limit 2%)
     - 1.82% (limit 3%)
   * - power, workload run
     - 51.9 mW for each slice
     - 225.1 mW in all
     -

The 900 MHz grade gives VDD 0.51% + 1.34% = 1.85% and VSS 0.48% + 1.07% = 1.55%, with 58.4 mW for each
slice and 253.0 mW in all (runs 74 and 75).

The slice's power includes 30 mW of macros (6 mW for each payload macro and
3 mW for each other macro). The top's total counts each slice with its own
run's power, and the top's memories at 6 mW (worker table) and 4 mW (grant
counters).

Spare pool
----------

The pool of each level (Plan, "Spare cells") is counted from its cells in
the final layout and in sign-off's table of instances
(``power/instances.tsv``), at the typical corner of the workload run.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``sched_slice``
     - ``sched_top``
     - Limit
   * - islands, cells
     - 21, 294
     - 23, 322
     -
   * - area, share of the standard-cell area
     - 32.5 um2, 1.00%
     - 35.5 um2, 1.71%
     - 2%
   * - power, workload run
     - 0.021 mW
     - 0.023 mW
     -
   * - worst distance from a register to a spare of its kind
     - 23.7 um
     - 22.5 um
     - 25 um

Nearly all of the pool's power is the spare flops' clock pins. The top's
``power_mw`` counts each slice's pool with its slice, 0.107 mW in all.


In the 900 MHz grade (runs 74 and 75) the slice's pool has 23 islands, 322
cells and 35.5 um2 (1.08% of its standard-cell area), and the top's 21 islands, one of them on ``mgmt_clk``,
282 cells and 31.3 um2 (1.52%);
the worst register lies 23.8 um (slice) and 23.0 um (top) from a spare of
its kind.
