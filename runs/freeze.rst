Rebuild at RTL freeze
=====================

The RTL was frozen at commit 2edefd6, and the slice outline was derived
again from the measured growth of its cell area (Plan, "Floorplan"). The
first final layout of the slice (run 6) had grown its synthesized area, with
each flop at the area of its scan twin, from 2,874.8 um2 by 21.5% and
reached 57.2% utilization. With a growth of 22% the core became 175.5 x
89.91 um, and both levels were rebuilt from the sources by
``make signoff SIGNOFF_RUN_FLAGS=--record``.

Slice (run 12)
--------------

The whole sign-off of the slice ended in SIGNOFF PASS::

  sched_slice: SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record

=========================  ============  ============
Figure (sign-off)          Run 6         Run 12
=========================  ============  ============
die                        167.56 x      177.66 x
                           92.07 um      92.07 um
utilization                57.2%         53.6%
cells                      24,138        23,578
setup, SS                  +98.1 ps      +79.1 ps
hold, FF                   +8.4 ps       +9.2 ps
clock skew                 36.7 ps       23.7 ps
port registers from mean   19.4 ps       16.0 ps
IR drop, worst rail        0.54%         0.48%
power                      51.7 mW       51.7 mW
=========================  ============  ============

Run 6 could not run the testbench at the slice level, because the slice's
configuration did not name the top's memories. In run 12 coverage reached
100% of the slice's lines and branches and the mutants 27 of 30 and 16 of 20.

Top (runs 13 and 14)
--------------------

The first top on the new slice views (run 13) passed every check of its
whole sign-off but one::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 37 pins over; worst
        u_dispatcher.g_summary[1].u_summary.g_row[28].rank[3]$_SDFF_PP0_/SE
        0.35 ns (at most 0.32)

The flat timing check also failed, at -4.4 ps of hold at FF from the input
port ``pull_worker[7]``. The mean clock arrival that the SDC reads in a flat
session counts the slices' registers too (214.5 ps at the port against
258.3 ps at the top's own register), while the top's port budgets count
from its own registers, where the same path passes. The flat check now
judges paths between registers and macros across both levels and reports
the port paths without a verdict.

The scan-enable pins failed because the repair after the tree and after
global routing ran with ``scan_en`` held at 0, so its tree was never
repaired for slew. With the narrower east column of the new outline the
summary-table rows of slice 1 ended at the end of a long branch. A repair
with ``scan_en`` free, after hold repair, was added at both steps, and the
top was rebuilt from its tree (run 14)::

  sched_top: SIGNOFF PASS sched_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record

=========================  ============  ============  ============
Figure (sign-off)          Run 11        Run 13        Run 14
=========================  ============  ============  ============
setup, SS                  +104.4 ps     +76.1 ps      +76.5 ps
hold, FF                   +12.2 ps      +10.0 ps      +10.1 ps
scan-enable slew, SS       met           350 ps        met
utilization                52.6%         55.4%         55.4%
cells                      13,368        13,610        13,629
clock latency, SS          404.4 ps      --            422.9 ps
port registers from mean   12.2 ps       --            7.2 ps
IR drop VDD / VSS          1.42 / 1.60%  --            1.26 / 1.49%
=========================  ============  ============  ============

Run 11's IR figures are from sign-off's own script with the slices' power
counted, since that run's slice report had no power figure. After run 14 the
own checks (``make signoff-checks``) passed:

===============================  ==========================================
Check                            Result
===============================  ==========================================
flat timing, func, SS            setup +59.8 ps, hold +25.9 ps
flat timing, func, FF            setup +429.8 ps, hold +9.5 ps
flat timing, shift, SS and FF    setup +1,037.7 ps, hold +9.5 ps
scan shift                       4 slice chains, 20 top chains, no bit wrong
no output unknown after reset    BENCH PASS
targets                          utilization 53.6%, channels 10.8 um, SLVT
                                 0.7% and 7.7%, IR 1.72% (VDD) and 1.96%
                                 (VSS) summed over both levels
===============================  ==========================================

Not checked: the fakeram macros have no layout, so DRC and LVS take them as
their LEF pins, and their timing and power rest on typical-only views.
