Top clock tree: memory clocks and scan hold
===========================================

The top's tree drives its own 3,239 registers on ``clk``, the clock pins of
the four slices and the two memories. The slices stay on the tree, which
meets their clock pins early by the insertion delay of their views (175 to
205 ps at the slow corner), so that their registers arrive with the top's.
The memories are taken off before the tree is built and hung on it after.
``mgmt_clk`` has a tree of its own for the 86 registers of the register
port.

Memory clocks
-------------

The first tree hung each memory on a buffer of its own, fed from the net
above the nearest ungated leaf buffer, as the slice does. The worker table's
clock pin is at its north-west corner, where the nearby registers are behind
clock gates, and the nearest ungated leaf stood 97.4 um away in the
dispatcher. The long wire came on top of the leaf's own delay, and the
worker table was clocked 38 ps after the registers. The worst setup path of
the tree stage started there::

  470.0  470.0   clock network delay (propagated)
         470.0 ^ u_dispatcher.u_worker_table.g_2048x39.u_macro/clk (fakeram7_2048x39)
  ...
  372.1 1622.1   clock network delay (propagated)
                  47.6   slack (MET)

Each memory that is clocked over 10 ps after the registers' mean now takes
its buffer from the net one level higher in the tree, one level at a time,
for as long as that brings it nearer the mean. The offset is measured after
each move on estimated wires at the slow corner. The worker table went up
three levels, and the grant counters one.

=====================================  ===============  ===============
Figure (final, extracted, slow)        Leaf net         Levels up
=====================================  ===============  ===============
worker table clock against the mean    +37.7 ps         -8.0 ps
grant counters clock against the mean  +14.3 ps         -20.3 ps
registers within ... of the mean       19.8 ps          27.7 ps
setup WNS                              +71.0 ps         +91.0 ps
hold WNS, fast                         +10.0 ps         +10.0 ps
cells                                  13,835           13,676
=====================================  ===============  ===============

The upper nets carry the memory wires now, which widens the spread of the
registers. Sign-off counts the port registers, which stay within 8.2 ps of
the mean at every corner, against 62.5 ps allowed.

Scan enable in the repair
-------------------------

The functional constraints hold ``scan_en`` at 0, which leaves the shift
paths along the chains without hold repair. The first tree stage lifted that
case analysis for the whole repair. Setup repair then worked on the paths
from the ``scan_en`` port into the slices, which the two budgets of 625 ps
leave no time::

  0 | ... | -609.484 | -155063.0 | 1555 | u_slice3/scan_en
  final | ... | -161.734 | -1409.9 | 55 | u_slice0/scan_en
  [INFO LPN-0116] The worst path runs from scan_en to u_slice0/scan_en, with slack -161.733.

In the shift mode these paths have 10 ns. Setup is now repaired in the
functional mode, and the case analysis is lifted for hold repair alone, at
the tree and again at global routing. The shift paths then got about 2,500
hold buffers at the tree stage, and setup repair started from -37.6 ps at
two ends.

==============================  ======================  =====================
Figure (tree stage, estimated)  scan_en free            scan_en at 0 for setup
==============================  ======================  =====================
setup WNS, slow, after repair   -161.7 ps (55 ends)     +47.6 ps
cells resized by setup repair   4,637                   2,103
hold WNS, fast                  +15.0 ps                +15.0 ps
==============================  ======================  =====================
