Spare pool and metal-only changes
=================================

Release 1.3 adds a pool of spare cells to both levels and takes the late
change and the reset fix again as changes of metal and vias alone. This
record covers the development builds of commit 6a35a51 and the commits
before it: first where the islands go, then how the changes were routed
without touching the upper layers. Plan, "Spare cells" gives the design that
came out of it. Figures are those of the flow unless marked sign-off.

Placing the islands
-------------------

Every register must lie within 25 um (Manhattan) of a spare of each kind.
The first builds put the islands in before the scan chains were stitched,
after the first global placement, and measured the reach on the final
layout.

==  =========================================  =======  =====  ======  =========
#   Islands placed                             Reach    Slice  Top     Worst um
==  =========================================  =======  =====  ======  =========
p1  after the first placement, grid points     20 um    17     --      71.4
    in macros moved to the macro's edge
p2  as p1, and at each register out of reach   20 um    31     32      56.3
p3  after the timing-driven placement          20 um    30     --      55.5
p4  after legalization                         20 um    31     --      55.6
p5  as p4, islands in a region joining it      20 um    31     32      21.1
p6  as p5, grid points kept within 22 um of a  22 um    22     21      22.7
    register, the rest by the register that
    covers most of those still out of reach
==  =========================================  =======  =====  ======  =========

The worst registers of p1 were the port flops in the slice's west strip: the
grid points beside them fell in the payload macros and moved to the macros'
east edge. In p2 and p3 the registers were not yet where they end: the
timing-driven placement and then the legalization, which pulls the strip's
members into their regions, moved them by up to 50 um. From p4 on the
islands go in after legalization. The strips are placement regions, and the
islands there were pushed out of them until they joined them (p5). At a
reach of 20 um the top needed 32 islands, 2.3% of its standard-cell area
against the limit of 2%, so p6 keeps only the grid points that a register
needs and covers the rest greedily: 22 islands in the slice and 21 at the
top, each level under 1.6% of its cell area. On the final layouts of p6 the
worst register lies 22.2 um (slice) and 22.6 um (top) from a spare of its
kind.

``make spare-reach-fails`` keeps the first island of the placed slice and
drops the others. The reach check then fails::

  hold              1   182.520          3523  deq_key_q[1]$_DFF_P_
  flop              1   181.494          3498  deq_key_q[1]$_DFF_P_

  spare reach: FAIL

The spare tie nets first had the tie cells' own names, which sign-off's
netlist reader refused ("Cannot add cell `\spare_i000_tie' because a signal
with the same name was already created"), so they are now named
``spare_iNNN_low``.

Routing the changes
-------------------

The first attempts made the netlist change on the routed base itself. The
router's netlist change removes the wires of every net that it changes (75
on the slice), so it now runs on a scratch copy, and the change is made
again on the base by rewiring alone. The table counts the nets whose wires
differ from the base after routing, and those of them whose wires above M4
differ, on the slice's late change (before the constants were carried
forward, 27 nets touched) and the top's reset fix.

==  ==============================================  ============  ==========  =========
#   Routing of the changed nets                     Violations    Nets moved  Above M4
==  ==============================================  ============  ==========  =========
m1  top layer M4 for the whole route                22,875        --          --
m2  M2 to M4 asked of the changed nets, M2 to M6    0             89          58
    for the rest
m3  as m2, the router's repair stopped after its    0             113, 95     65, 52
    first one or two passes
m4  every other net held as a special net           0             27          9
m5  as m4, inputs of removed cells left on nets     0             20, 30      2, 2
    with wires above M4, and the changed nets
    without such wires routed on M2 to M4 alone
m6  as m5, constants carried forward to where they  0             12, 30      0, 1
    meet live logic, and spare flops with a lower
    chain link first
m7  as m6, spare inputs taken ahead of the buffers  0             12, 30      0, 0
    that drive a net with wires above M4
==  ==============================================  ============  ==========  =========

Where two figures stand, the first is the slice's and the second the top's.
In m2 and m3 the router moved the wires of untouched neighbours, clock nets
among them, on every layer; a special net it leaves alone (m4). The nets
that still changed above M4 in m4 were live nets that lost a branch to a
removed cell, and the router cut the whole branch, upper layers included.
In m5 the functional ties of the late change remained (the hold's valid flop
into an inverter, and the queue compare into the AND5 that gates the
enqueue): carrying the constant forward through the AND5 moves the tie to
the OR behind it, whose input net lies on M2 to M4, and the compare cone
before it keeps its wires (m6). The top's last change above M4 was a net
that two spare AOI21 took as an input; it is driven by a buffer whose input
net lies lower, and the spares take that (m7).

The changed-mask lists of m7, by XOR of the GDS against its base::

  slice  changed masks: M2, V1, V2, M3, V3, M4
         base layers changed: none
         metal above M4 or cut above V3 changed: none
  top    changed masks: M2, V1, V2, M3, V3, M4
         base layers changed: none
         metal above M4 or cut above V3 changed: none

The same comparison between the release 1.2 base of the slice and the
development 1.3 base, whose placement differs, names the base layers and
fails as a metal-only change::

  changed masks: Gate, GCut, Active, LIG, LISD, V0, M1, M2, V1, V2, M3, V3,
  M4, V4, M5, V5, M6, SDT, SLVT, LVT
  base layers changed: Gate, GCut, Active, LIG, LISD, V0, SDT, SLVT, LVT
  metal above M4 or cut above V3 changed: V4, M5, V5, M6
  metal-only: FAIL

``make mask-diff-fails`` shows the same on a copy of the placed slice with
one inverter moved by a site.

Checks on the development build
-------------------------------

Sign-off's ``--only`` runs on the development build of m7:

- ``sched_slice_eco`` and ``sched_top_eco``: structure, crossings, frozen
  (8 of 8 and 11 of 11 items, with ``base_layers`` kept and the upper
  routing layers held), equiv, rtl and routing passed.
- ``sched_slice`` and ``sched_top``: structure, equiv, rtl, crossings,
  placement, slack, electrical and clocks passed. Setup at SS +86.1 and
  +22.5 ps, hold at FF +5.2 and +8.1 ps.

The frozen check counts a layer's vias with the layer below them: the first
``layers`` list of the slice, M1 alone, failed on V1 vias of the rewired
pins ("layer/M1: 20 changes: _02667_ (VIA12 gone ...)").

The top's proof of the patched netlist ended INCONCLUSIVE until the three
used spare flops took their registers' names in a copy of the netlist (Tools,
"Metal-only ECOs in release 1.3"). Scan shift passed through the slice's 4
chains and the top's 20, with the used spare flops in them.

Not done
--------

- Removed cells whose inputs come from nets with wires above M4 keep those
  inputs (listed in each spare map), so they still load their nets and may
  toggle. Cutting such an input in metal alone would leave the upper wire
  floating, which the flow cannot express.
- The 800 MHz pool has no spare flop on ``mgmt_clk`` (the 900 MHz grade's
  has one).
- The connection lengths of the reset fix reach 280 um, since its spares are
  chosen by the place of the cells around each new cell; setup and hold of
  the patched top stay as in the base.

Spare flops by clock (after release 1.4)
----------------------------------------

Until release 1.4 the spare mapping took the nearest free spare flop for a
new register, whatever its clock. The 900 MHz grade's pool has a spare flop
on ``mgmt_clk``, so a change could have put a ``clk`` register on it, or a
``mgmt_clk`` register on a ``clk`` spare. The mapping now traces the new
register's clock net and each spare's clock pin back through the tree's
buffers, inverters and clock gates to a clock port of the constraints, and
takes only a spare of the same port and gates (Plan, "Ties, clock and
scan").

``make spare-clock`` maps four single-flop changes with the ECO's own script
on scratch copies of the top's final layout. Run on a copy of release 1.4's
build folder, at 800 MHz and in the grade::

  spare clock: clk probe mapped onto spare_i014_flop, clocked by clknet_leaf_36_clk
  spare clock: mgmt_clk probe (mgmt_clk) stopped: no free spare of SDFHx1_ASAP7_75t_L on clock mgmt_clk left
  spare clock: gated probe (clknet_leaf_3__03894_) stopped: no free spare of SDFHx1_ASAP7_75t_L on clock clk u_dispatcher.g_response\[3\].u_response_gate.u_icg left
  spare clock: scan_en probe (scan_en) stopped: the clock net scan_en of new flop eco_probe comes from no clock port
  spare clock: PASS

  spare clock: clk probe mapped onto spare_i006_flop, clocked by clknet_leaf_59_clk
  spare clock: mgmt_clk probe mapped onto spare_i019_flop, clocked by clknet_leaf_1_mgmt_clk
  spare clock: gated probe (clknet_leaf_1__03897_) stopped: no free spare of SDFHx1_ASAP7_75t_L on clock clk u_dispatcher.g_response\[3\].u_response_gate.u_icg left
  spare clock: scan_en probe (scan_en) stopped: the clock net scan_en of new flop eco_probe comes from no clock port
  spare clock: PASS

The check judges a mapped spare by its clock net in the final netlist, not
by the mapping's own trace. With the mapping of release 1.4 in place of the
new one, the 800 MHz run fails as it must::

  spare clock: clk probe mapped onto spare_i014_flop, clocked by clknet_leaf_36_clk
  spare clock: FAIL mgmt_clk probe: exit 0, spare 'spare_i019_flop' on 'clknet_leaf_34_clk', where it must stop
  spare clock: FAIL gated probe: exit 0, spare 'spare_i014_flop' on 'clknet_leaf_36_clk', where it must stop
  spare clock: FAIL scan_en probe: exit 0, spare 'spare_i019_flop' on 'clknet_leaf_34_clk', where it must stop
  spare clock: FAIL: mgmt_clk gated scan_en

Both 800 MHz ECOs ran again on that copy with the new mapping (``make eco
eco-top``): the reset fix's three new registers traced to ``clk`` and took
the same spares as before, the patched databases came out byte for byte as
before, so no later stage ran again, and the final DEFs and netlists of
both patched levels are those of release 1.4. Their equivalence proofs and
scan shift passed again.

The check's own limits: the probes name three registers of the top's RTL,
and the clock-net pattern that it accepts for a mapped spare follows the
tree builder's net names (``clknet_..._clk``).
