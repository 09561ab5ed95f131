Top final layout and sign-off
=============================

The top is built from its placement by ``make top-cts``, ``top-route``,
``top-final``, ``top-gds`` and ``top-routed-picture``, on the slice's final
views and GDS. The final layout has the dense power grid of ``top_ir.rst``
and the memory clocks of ``top_clock_tree.rst``. The synthesized netlist has
8,069 standard cells. Timing in the flow is at the slow and fast corners,
with the slice view of the same corner.

Stages
------

Setup is the worst slack at the slow corner and hold the worst at the fast
corner, in the functional mode. Placement is timed with ideal clocks, the
tree stage on estimated wires, global routing on its routes and the final
stage on extracted wires.

==============  ========  =====  ========  =====  ========  ===  ======  ============  ===========
Stage           Setup     TNS    Hold      TNS    Overflow  DRC  Cells   Area          Utilization
==============  ========  =====  ========  =====  ========  ===  ======  ============  ===========
placement       +47.2     0      +15.9     0      --        --   10,011  1,898.1 um2   52.3%
clock tree      +42.5     0      +15.0     0      --        --   12,365  2,145.6 um2   52.5%
global route    +59.5     0      +15.0     0      0         --   13,368  2,225.3 um2   52.6%
final           +72.0     0      +9.5      0      0         0    13,368  2,225.3 um2   52.6%
==============  ========  =====  ========  =====  ========  ===  ======  ============  ===========

Slacks are in ps. Cells and area leave out taps and fill, and utilization
counts cells, taps and macros over the core of 130,031 um2. Hold repair
added 2,200 buffers at the tree, most of them on the shift paths, and 504 at
global routing. The router ended with no violation, and global routing with
no overflow after three rounds of rerouting.

Clock tree
----------

``clk`` has 161 buffers and ``mgmt_clk`` 17. Latency is the mean arrival at
the top's registers, midway between early and late. The slices' registers
follow from the arrival at their clock pins and the insertion delay of their
views.

=================================  ===========  ===========
Figure (final, extracted)          Slow         Fast
=================================  ===========  ===========
clk, mean latency                  404.4 ps     242.1 ps
clk, registers within ... of mean  10.5 ps      7.7 ps
mgmt_clk, mean latency             133.9 ps     78.4 ps
slice clock pins                   196 to 219   121 to 133
slice registers, estimated         372 to 398   228 to 241
worker table clock pin             378.0 ps     219.4 ps
grant counters clock pin           405.3 ps     240.5 ps
=================================  ===========  ===========

Timing
------

=========================  ============  ============  ============
Slack (sign-off)           Slow          Typical       Fast
=========================  ============  ============  ============
setup, func                +104.4 ps     +188.0 ps     +237.6 ps
hold, func                 +35.8 ps      +20.0 ps      +12.2 ps
=========================  ============  ============  ============

The shift mode has the same hold slacks and over 1 ns of setup slack. Every
port register lies within 12.2 ps of the mean arrival (62.5 ps allowed), and
the worst clock pin slew at the typical corner is 28.1 ps.

Layout
------

The GDS holds the top's cells and the four slices' own layouts, from
``build/sched_slice/final.gds``. The DEF's pin shapes (datatype 251) are
drawn on the metal as well (datatype 0), since the kit's deck reads metal
there only.

=========================  ======================
Figure                     Value
=========================  ======================
signal wire length         201,568 um, M2 to M7
supply mesh                M8 and M9, 2 um straps at 6.25 um
drop, flow's estimate      0.46% at the slow corner, slices left out
=========================  ======================

Sign-off
--------

The whole run (``signoff run signoff/sched_top.toml``) passed 27 checks,
among them slack, clocks, electrical, placement, grid, routing, ir, drc and
lvs, and failed three:

- ``gatesim``: every test of the synthesized and the final netlist stopped
  at the slice's assertion in ``sched_input_buffer.sv`` line 84, which fired
  from a random start state before the reset had reached the slice. The
  synthesized netlist failed alike, so the layout is not at fault. The
  assertion has since been taken out of the RTL, and ``--only gatesim`` on
  this layout then passed 20 of 20 items.
- ``levels``: the slice run that it read, ``build/signoff/slice_decks``,
  says PARTIAL rather than PASS.
- ``record``: ``runs/signoff.csv`` has no row for ``sched_top``. The row is
  written by a run with ``--record``.

The drop check passed at 0.60%, but that run counted the slices with no
power, since the slice report that it read had no power figure::

  note: the power of fakeram7_2048x39, fakeram_256x64, sched_slice is only
  what Liberty and power.macro_mw state, if anything, so power and IR drop
  are estimates

With 51.65 mW for each slice, as the first whole run took from the slice's
own run, the sign-off's script gives 1.42% on VDD and 1.60% on VSS on this
layout, against 2% allowed.

The deck ran on 269 of the die's 1,344 windows, and 404,413 markers in the
13 rules that stock blocks break too were not judged. The GDS holds the
slices as their own layouts, and lvs traced the top's wires to their pins.
