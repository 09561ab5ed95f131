Cells of release 1.1 by class
=============================

This is the baseline of release 1.2. It reads the build of release 1.1 from
commit 4f17574 (runs 32 and 33, ``runs/release_1_1.rst``): the final DEF and
the synthesized netlist of the frozen slice and the frozen top, and the
per-instance power table (``power/instances.tsv``) of each level's whole
sign-off run. The count is that of ``scripts/cell_classes.py`` (``make
cell-classes`` runs it on the current build)::

  python3 scripts/cell_classes.py --def build/sched_slice/final.def \
    --synth build/sched_slice/synth.v --lef ... \
    --power build/signoff/sched_slice/power/instances.tsv

Power is sign-off's. Its figure ``power_mw`` is the typical corner with the
activity of the testbench's workload run (``+test=workload``, four pipes
whose total enqueue rate matches the grant rate), and it adds the memories'
estimated power at 800 MHz from the limits to their Liberty power. The class
split comes from the same run's table of instances, so it covers standard
cells only. At the top the slices count as partitions with no power of their
own in that table, since their timing views carry none.

=========  ==========  ===================  ===========  =============
Level      power_mw    standard cells (mW)  memories     placed cells
=========  ==========  ===================  ===========  =============
slice      51.72       3.45                 48.27        23,578
top        224.30      7.44                 221.46 [1]_  13,784
=========  ==========  ===================  ===========  =============

.. [1] The top's memories and the four slices, each slice by its own run.

Slice
-----

=========================  ======  ========  ========  =====
Class                      Cells   um2       mW        Share
=========================  ======  ========  ========  =====
logic                      15,063  1,555.4   0.654     19.0%
flops (all scan flops)     3,745   1,367.1   0.824     23.9%
tie cells                  44      1.9       0.000     0.0%
clock tree                 382     55.8      0.881     25.6%
setup and design repair    1,715   163.8     0.952     27.6%
hold repair                2,629   213.0     0.136     3.9%
taps                       2,999   87.5      0         0
fill                       37,721  5,877.4   0         0
=========================  ======  ========  ========  =====

Hold repair by the endpoint that it serves:

=================  =====  ======  ========
Endpoint           Cells  um2     mW
=================  =====  ======  ========
port input         630    57.8    0.014
fakeram input      556    44.1    0.111
scan input         1,378  105.7   0.006
functional D pin   15     1.4     0.001
other              50     4.0     0.004
=================  =====  ======  ========

Top
---

=========================  =======  ========  ========  =====
Class                      Cells    um2       mW        Share
=========================  =======  ========  ========  =====
logic                      4,718    576.8     0.423     14.9%
flops (all scan flops)     3,325    1,213.1   1.033     36.3%
clock tree                 152      29.4      1.090     38.3%
setup and design repair    2,340    203.0     0.256     9.0%
hold repair                3,249    252.2     0.045     1.6%
taps                       10,433   304.2     0         0
fill                       160,965  47,223.5  0         0
=========================  =======  ========  ========  =====

=================  =====  ======  ========
Endpoint           Cells  um2     mW
=================  =====  ======  ========
port input         155    12.8    0.004
fakeram input      121    9.7     0.007
scan input         2,257  170.6   0.017
functional D pin   566    46.5    0.013
other              150    12.7    0.004
=================  =====  ======  ========

Reading
-------

Hold cells are 11% of the slice's placed cells and 24% of the top's. Most
serve the scan inputs, where they toggle only in shift, so their share of
the functional power is small (0.136 mW in the slice, 0.045 mW at the top).
The fakeram inputs' cells are the exception: 556 cells in the slice carry
0.111 mW, since the memories' write data and addresses toggle with traffic.
The repair buffers of placement (``rebuffer``, 1,707 in the slice) draw more
power than the hold cells, but are not in the scope of this release.

The counts differ from the figures that the plan gave for release 1.1
(about 2,900 hold buffers per slice, 2,704 at the top): those counted the
flow's messages, and this counts the cells named as hold repair in the final
DEF. The script's rules and its check on a bad DEF
(``tests/cases/cell_classes``, ``make cell-classes-fails``) are in
``scripts/cell_classes.py``.
