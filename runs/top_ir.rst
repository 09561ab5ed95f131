Top supply drop: mesh and M7 straps
===================================

The first whole sign-off of the top failed the static drop at every slice,
against the limit of 2% of the supply::

  FAIL  ir           0 of 2 items passed, 788 s
        fail drop/VDD: 3.9289 % (at most 2), 27.5 mV at u_slice0 (102.141, 360.297)
        fail drop/VSS: 4.06 % (at most 2), 28.4 mV at u_slice3 (102.141, 51.273)

Cause
-----

Sign-off counts each slice with the 51.65 mW of its own run, 206.6 mW of the
224 mW in all, and prices M7, M8 and M9 at 0.401 ohm a square. The top's
standard cells saw at most 3.7 mV of drop, and the grant counters 7.3 mV.
The slices' current leaves the bump points along the M8 and M9 straps, which
were 1.6 um wide at a pitch of 12.5 um. The largest currents were on the
mesh beside the bumps over the slices, for example 6.8 mA on 8.4 um of M8
(2.1 ohm, 14 mV)::

  M8,101.1540,373.2980,M8,109.5890,373.4570,6.818e-03
  M9,109.5890,373.4570,M9,110.3300,373.1300,1.071e-02

Fix
---

M8 and M9 allow straps of 2 um at most (MAXWIDTH), so the mesh was made
denser instead, and the M7 straps that carry the current down to the
slices' M6 pins were doubled. The bump array stays at 50 um and 16 um pads.
Its source points were written again from the new straps (``make
top-bumps``), 640 a net instead of 224, since a pad now covers more straps.
Each variant below ran through the flow, and its drop was computed with the
sign-off's own script on the final DEF.

=====  ============  ===========  ============  ==========  ==========
Run    Mesh pitch    Mesh width   M7 pitch      VDD drop    VSS drop
=====  ============  ===========  ============  ==========  ==========
first  12.5 um       1.6 um       10.8 um       3.93%       4.06%
a      6.25 um       1.6 um       10.8 um       1.81%       2.20%
b      6.25 um       2.0 um       10.8 um       1.65%       2.00%
c      6.25 um       2.0 um       5.4 um        1.42%       1.60%
=====  ============  ===========  ============  ==========  ==========

Run c is the one kept (``MESH_PITCH``, ``MESH_WIDTH`` and
``UPPER_STRAP_PITCH`` in ``flow/top/config.mk``). Global routing kept no
overflow, and M7 holds 2.4% of its capacity in signal wires. The flow's own
estimate at the slow corner, with its 0.63 V and without the slices' power,
fell from 0.93% to 0.46%.
