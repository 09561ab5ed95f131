First timing sign-off: clock slew and scan outputs
==================================================

The first routed layout passed setup and hold at every corner and mode, and
failed two items of sign-off (``--only slack,electrical,clocks``)::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 3 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[2], scan_out[3]
  FAIL  clocks       8 of 10 items passed
        fail slew/func/TT: 87.715 ps (at most 60), u_input.valid_in$_DFF_P_/CLK;
        136 of 3745 pins over

Causes
------

The scan chains are stitched after placement, and three chains ended on a
flop that drove its port directly.

Two faults of the tree raised the clock slew. The tree builder keeps its
buffers out of placement regions, so the leaf buffers of the registers in
the west and east strips stood outside them, up to 47 um from their loads.
The macros' clock pins, hung directly on the nearest leaf nets, load 25 fF
each, as much as about 40 register pins, which slowed the edges of those
leaves and made their registers the latest of the tree.

Fixes
-----

- A buffer now drives each scan output that a flop drove directly.
- The edge strips' regions are removed before the tree is built. They only
  steer global placement.
- Each macro gets a clock buffer of its own, of the same size as the nearest
  leaf buffer, on the net that feeds that leaf. The macros then arrive at
  about the registers' time.

The figures of the flow are on extracted wires, and those of sign-off are
from its own runs on the same layouts.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
clock pin slew, typical (sign-off)         87.7 ps         30.2 ps
clock pins over 60 ps (sign-off)           136             0
scan outputs without a buffer (sign-off)   3               0
register latency, slow (flow)              180 to 226 ps   173 to 210 ps
farthest register from the mean, slow      26.0 ps         19.8 ps
farthest register from the mean, fast      20.9 ps         12.4 ps
setup WNS, slow (sign-off)                 +79.0 ps        +98.1 ps
hold WNS, fast (sign-off)                  +9.5 ps         +8.4 ps
=========================================  ==============  ==============
