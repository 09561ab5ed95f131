First route: stacked macros
===========================

The first detailed route of the slice ended with three violations that the
router could not remove, all on M4 at the seam of a stacked macro column
(link column, and both bucket-table columns)::

  violation type: Metal Spacing
    srcs: net:_04034_ inst:u_link.g_bank\[0\].u_sram.g_256x32.u_macro
    bbox = (101.1000, 45.7920) - (101.1240, 45.8400) on Layer M4
  [WARNING DRT-9934] 3 pins can be entered only through a routing blockage
  or too near one (first: u_link.g_bank\[1\].u_sram.g_256x32.u_macro/rd_out[0]).

Cause
-----

The fakeram macros block M1 to M4 over their whole outline. The lowest pin of
each macro (``rd_out[0]``) lies 48 nm above its lower edge. In a column the
upper macro abutted the lower one, so the wire into that pin came within
24 nm of the lower macro's obstruction, where the LEF asks 72 nm between wide
and minimum metal.

Fix
---

Mirroring the upper macros in y was tried first. The macro placer then moved
each mirrored macro 24 nm up to bring its pins onto the M4 tracks, and the
gap between the two obstructions broke the spacing rule instead (seven
violations between the macros themselves). The fix that was kept leaves two
M4 pitches (``MACRO_STACK_GAP``, 96 nm) between stacked macros, in their
original orientation. Their pins stay on track, and the seam is clear.

==================================  =============  ==============  ==========
Run                                 Router         Setup WNS       Hold WNS
                                    violations     (slow, GR)      (fast, GR)
==================================  =============  ==============  ==========
abutted columns                     3              +37.2 ps        +10.0 ps
upper macros mirrored               7              +60.2 ps        +10.1 ps
96 nm gap                           0              +64.1 ps        +10.0 ps
==================================  =============  ==============  ==========

The gap changes the floorplan, so placement ran again (see the placement
record). Global routing had no overflow in any of these runs.
