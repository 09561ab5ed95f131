Hold repair at its causes (release 1.2)
=======================================

Release 1.1 ended with 2,629 hold cells in the slice and 3,249 at the top
(``runs/baseline_1_1.rst``). This record finds the cause of each class and
the fix that went into the flow (commit a602699). Ideas were judged at the
tree stage, where the first hold repair runs, and then carried to the final
layout. Rows 36 to 41 of the runs table.

Causes at the slice's tree stage (row 36)
-----------------------------------------

A probe ran the slice's tree stage on the placement of release 1.1 up to the
hold repair and listed every end within 15 ps of hold at the fast corner.
Three kinds of end held nearly all the cells:

- Shift paths. A chain stitched by place after global placement crosses
  from one leaf of the tree to another at most flops. Such a path has the
  flop's own clock-to-output (28 to 31 ps at FF) against 10 ps of
  uncertainty, 6.8 ps of SI hold, the skew of two leaves and the 5% derate on
  the part of the tree that they do not share::

    u_locator.g_row[29].bank[17]  QN  ->  u_locator.g_row[15].bank[17]  SI
    launch clock 100.8 ps, capture 130.6 ps, slack -10.6 ps

  1,856 shift ends lay under 15 ps, 1,069 under the 10 ps margin.
- Input ports. Inputs arrive at the mean clock arrival at the earliest
  (``-min 0``). The request data flops in the west strip were clocked 17 ps
  after the mean, and 279 ends from ``req_data``, ``deq_*`` and
  ``stat_inject*`` missed hold by 20 to 42 ps. Each needed four or five
  plain buffers.
- Memory inputs. The memories hung on a buffer beside their nearest leaf
  and were clocked 14 to 20 ps after the registers at FF, against their
  50 ps input hold. 248 ends lay under 15 ps.

Tree-stage experiments on that placement (slice, hold cells after the tree's
repair, by the endpoint they serve):

====  ==========================================  ======  =====  ====  ======  =====  ========
Run   Change                                      Cells   Shift  Port  Memory  Other  Setup SS
====  ==========================================  ======  =====  ====  ======  =====  ========
a     release 1.1 settings, margin 10 ps          1,987   1,104  491   195     197    +31.5
b     margin 3 ps                                 1,664   822    476   157     209    +12.8
c     b, chains stitched again by leaf            953     90     477   199     187    +17.8
d     c, delay cells at the input ports           543     54     159   196     134    +31.5
e     d, memories one buffer later                843     96     162   322     263    +29.4
f     d, memories one level earlier               251     57     157   26      11     +49.5
g     d, memories two levels earlier              241     78     156   0       7      +47.6
====  ==========================================  ======  =====  ====  ======  =====  ========

Port cells count the delay cells too. Setup is the flow's estimate at the
slow corner after the tree. Run e confirmed the direction: a later memory
clock makes the memories' input hold worse and takes the repair to 322
cells there. Run f was kept. It clocks the memories near the registers'
mean, and gives the paths out of the memories the time, which raised setup
by 18 ps. Run g gains 10 cells for clocks 20 to 35 ps early, and was not
taken, since it takes that time from the paths into the memories.

Freeing the delay cells (HB1 to HB4) for the hold repair itself gave 1,284
to 1,309 cells in run b, most of them still buffers, with setup between
+0.7 and +39.4 ps, and the repair put them on setup paths too: one HB4 cell
on a memory-to-memory path took 127 ps at the slow corner. The flow keeps
them barred and places them itself, only on input port nets.

Global routing padded what the tree had not
-------------------------------------------

The first full run with a 3 ps margin (row 37) added 500 hold buffers at
global routing: the repair padded 610 ends that met the margin narrowly,
against coupling (its message stands in ``tools/README.rst``, "Hold repair
in release 1.2"). Sign-off does not count coupling, so both hold repairs now
keep nothing in hand beyond the margin (``HOLD_ARGS``). The delay cells at
the ports were also sized down to plain buffers by the setup repair at
global routing, and are now left untouched.

Margins
-------

The margins were set from how far hold moved between the flow's stages and
sign-off at the fast corner:

=====  ====================  ======  ==============  =============  =========
Level  Build                 Margin  Global route    Final (flow)   Sign-off
=====  ====================  ======  ==============  =============  =========
slice  release 1.1 (run 32)  10      +10.0           +9.5           +9.2
top    release 1.1 (run 33)  15      +12.1           +10.6          +11.3
slice  row 37                3       +3.8            +1.7           +2.4
slice  row 38                5       +5.3            +1.7           --
top    row 40                5       --              +1.0           --
slice  row 41                8       +8.1            +5.6           +4.6
top    row 41                8       +8.2            +5.9           +0.5
=====  ====================  ======  ==============  =============  =========

From global routes to extracted wires hold lost up to 3.6 ps, on shift paths
between leaves. From the flow's final figure to sign-off it moved by -1.0 to
+0.7 ps. A margin of 8 ps covers 3.6 + 1.0 ps with 3.4 ps in hand, and the
same margin serves both levels (10 and 15 ps before). Setup keeps its
20 ps margin: sign-off read the top 10 ps worse than the flow's final figure
in release 1.1 (run 33), and setup is the top's tight side.

One kind of end falls outside that correlation. The top's sign-off times the
request inputs into the slices' pins against the slices' views and the mean
of the top's own registers, which lie 13 ps before the slices' registers at
the fast corner. Its worst hold end, ``req1_data[103]`` to
``u_slice1/req_data[103]``, reads +0.45 ps there, 5.4 ps below the flow's
final figure, and the inputs read +16.0 ps in flat timing, whose reference
is the mean over both levels (design review R4-1). The top's own sign-off
therefore passes hold by 0.45 ps, which is listed as a weakness of this
release.

The top (rows 38 to 41)
-----------------------

The top took the same steps, with three findings of its own:

- With the channels narrowed, the register port's ``reg_wdata`` inputs missed
  hold by 1.7 ps on the final wires after meeting the margin on estimated
  ones. The delay cells now go in where a port's estimated hold slack is
  under 10 ps, not under the repair's margin.
- The worker table was clocked 50 ps after the registers' mean, from a tree
  net 134 um away, and its write data missed hold by 1.2 ps. The memories
  now aim 20 ps before the mean, and up to 24 nets within 100 um of the
  nearest are tried. The worker table lands at -30 ps and the grant counters
  at -20 ps.
- The pull inputs carry about 60 ps of hold delay for the block's reference
  (design review R4-1), which takes the top's tightest setup. RVT delay
  cells left +7.9 ps at the slow corner on the flow's final wires (row 40).
  The SLVT delay cell gives 1.7 ps of slow-corner delay for each ps at the
  fast corner, against 1.9 to 2.0 for RVT cells and buffers, and left
  +22.4 ps, and +18.9 ps at sign-off (row 41).
  Lifting the pull flops one level up the tree was tried as well and made
  setup worse (-4.4 ps), since an earlier capture takes from setup what it
  gives to hold. It was dropped.

Result on the development build (row 41)
----------------------------------------

==========================  =============  =============
Figure                      Slice          Top
==========================  =============  =============
hold cells, release 1.1     2,629          3,249
hold cells                  274            206
  port input                181            119
  scan input                89             86
  other                     4              1
flow's final setup (SS)     +58.5 ps       +22.4 ps
flow's final hold (FF)      +5.6 ps        +5.9 ps
sign-off setup (SS)         +66.2 ps       +18.9 ps
sign-off hold (FF)          +4.6 ps        +0.5 ps
sign-off power_mw           51.64          223.99
==========================  =============  =============

Flat timing of both levels read +27.4 ps setup at SS and +5.6 ps hold at FF,
and scan shift passed through all 4 and 20 chains. The largest class of
standard cells left is the placement's repair buffers (``rebuffer``, 1,687
in the slice, 30% of its standard-cell power); they were not in the scope of
this release and are untouched.
