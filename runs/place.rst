Placement
=========

The slice was synthesized, floorplanned, swapped to scan flops, placed and
stitched by ``make slice-place``. Timing is at the slow corner on estimated
wires, with ideal clocks.

==========================  ===================
Figure                      Value
==========================  ===================
setup WNS, TNS              +101.7 ps, 0 ps
hold WNS, TNS               -11.4 ps, -969.3 ps
cells after repair          20,596 (3,745 flops)
utilization                 54.7%
SLVT share                  9.1%
==========================  ===================

The hold misses are left to the repair after the clock tree, where the
clock latencies are known.

The floorplan was changed after this run (see the record of the first
route), and placement was run again on the new floorplan:

==========================  ===================
Figure                      Value
==========================  ===================
setup WNS, TNS              +42.1 ps, 0 ps
hold WNS, TNS               -8.8 ps, -1,110.4 ps
cells after repair          20,696
utilization                 54.8%
==========================  ===================

The drop in setup slack comes from placement alone. The stages after the
clock tree repair setup at both corners, and the final layout has more slack
than either placement.
