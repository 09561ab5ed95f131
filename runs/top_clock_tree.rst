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

Taking the buffer's input from the nets above, one level at a time while the
memory came nearer the mean, brought it to 8 ps before the registers. On the
denser power grid (see ``top_ir.rst``) the placement moved, the nearest
ungated leaf hung from the trunk, and the same rule clocked the worker table
158 ps before the registers.

The buffer's input is now chosen by trial. Up to twelve nets of the ungated
tree, within 50 um of the nearest, are tried in turn, and the one that
clocks the memory nearest the registers' mean at the slow corner is kept.
Where every near net is early, repeaters go in halfway between the last
driver and the memory's buffer, up to six, until the memory is within 15 ps.
The worker table took the net of ``clkbuf_leaf_1_clk`` (67.9 ps early) and
five repeaters. The grant counters are 23 um from a leaf net.

==========================================  ===============  ===============
Figure (final, extracted, slow)             Nearest leaf     Chosen net
==========================================  ===============  ===============
worker table clock against the mean         -158.0 ps        -26.4 ps
grant counters clock against the mean       +12.2 ps         +0.9 ps
registers within ... of the mean            11.2 ps          10.5 ps
setup WNS                                   +119.4 ps        +72.0 ps
hold WNS, fast                              +9.8 ps          +9.5 ps
cells                                       13,300           13,368
==========================================  ===============  ===============

Setup is lower with the worker table on time, because its read paths no
longer start 158 ps early. Both layouts are on the final power grid.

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
the tree and again at global routing.

On the denser power grid the hold repair then stopped early. The scan enable
pins of the reset synchronizer missed hold, and the paths to them, which
still failed setup by 435 ps, could not take a buffer::

  0 | ... | -74.067 | -417.470 | u_core_reset.first_stage$_DFF_P_/SE
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from -435.255 to -538.117.

The paths from ``scan_en`` now have their setup check cut for the hold
repair. The case analysis that follows blocks them in the reports anyway.

=================================  =====================  =====================
Figure (tree stage, estimated)     scan_en setup timed    scan_en setup cut
=================================  =====================  =====================
hold WNS, fast                     +1.3 ps                +15.0 ps
hold buffers                       320                    2,193
=================================  =====================  =====================
