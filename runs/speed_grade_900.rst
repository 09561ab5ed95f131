900 MHz grade: closure
======================

Release 1.4 adds a 900 MHz grade of the block: clk at 1.111 ns at SS with
the corners, derates and uncertainty of 800 MHz, in the outlines, pins and
bumps of release 1.3, carrying the function that 1.3 ships (the frozen RTL
with the late change and the reset fix applied, as one netlist). This record
covers the development builds of commits 887ba48 to 2d79002, the commit
that release 1.4 is built from. Plan, "900 MHz
grade" gives the design that came out of it. Slacks are in ps at SS for setup
and FF for hold; figures are the flow's unless marked sign-off.

One flow for both grades
------------------------

``make GRADE=900`` builds the grade in ``build/sched_slice_900`` and
``build/sched_top_900``. The constraints of both levels read the period from
``SCHED_PERIOD_PS`` (1111 for the grade, 1250 without it), which the build
exports and each functional and shift mode of the grade's sign-off
configurations sets, and derive every budget from it:

====================================  ===========  ===========  ====================================
Budget                                800 MHz      900 MHz      Rule
====================================  ===========  ===========  ====================================
top request inputs / outputs          600 / 560    534 / 498    scaled to the period, whole ps up
slice request inputs / ``req_ready``  640 / 600    574 / 538    the top's, plus 40 ps of port wire
slice east edge, in and out           875          777.7        70% (the slice keeps 30%, 333 ps)
top pull and grant                    812.5        722.2        65%
scan ports, functional mode           625          555.5        50%
crossings and reset bounds            1250         1111         one period
====================================  ===========  ===========  ====================================

Rebuilt from these files at 1250 ps, the slice, the top and both ECOs of
1.3 came out with DEFs, netlists and slice views byte-identical to the
release 1.3 build, the last time at commit 15c8945 with every flow change
below in place (each is a setting that the 800 MHz grade leaves off).

Where the grade starts: release 1.3's flow at 1.111 ns
------------------------------------------------------

Run g0 took both levels through placement with release 1.3's flow and
constraints (islands legalized after placement, pull inputs held 60 ps
ahead of the top's mean) at 1.111 ns (``build/exp_g900_13flow``,
``make slice-paths`` and ``make top-paths``). The worst 50 setup paths of
each level at placement, one per endpoint, sorted by
``scripts/path_classes.py`` (placement's wires, ideal clocks):

=========  ==========================  ==========================
Class      Slice: paths, worst         Top: paths, worst
=========  ==========================  ==========================
memory     0                           30, +26.9
pull       0                           0
skew       -- (ideal clocks)           -- (ideal clocks)
wire       50, -65.5                   6, -38.6
crossing   0                           14, +24.4
logic      0                           0
=========  ==========================  ==========================

- Slice, wire: all 50 start at ``scan_en``, whose net took the 23 spare
  flops of the pool after repair had buffered it, so that 203 ps of its
  path are wire. The islands' legalization moved 161 other cells (56 at
  the top).
- Top, wire: ``scan_in[0..3]`` into ``u_slice0``. The scan ports stand on
  the south edge at x = 167 to 180 um, and slice 0 at the north end of the
  column, 300 um away; its functional-mode budget is half the period.
- Top, crossing: the grant outputs (``grant_data``), behind their port
  buffers, at +24.4.
- Top, memory: the worker table's read into the dispatcher, 28 to 30
  cells deep, at +26.9.

Routed and extracted with the same flow (run g0, to GDS), the slice ended at
+27.3 / +7.5 and the top at +5.3 / -2.8 in the flow: the top missed hold.
Flat timing of g0 gave +25.4 ps of setup at SS and +7.5 ps of hold at FF;
its worst 50 setup paths (``flat_timing/func_slow.worst.rpt``, clock
paths expanded):

=========  =========================
Class      Flat, g0: paths, worst
=========  =========================
memory     21, +37.6
pull       13, +25.4
skew       0
wire       0
crossing   16, +32.5
logic      0
=========  =========================

The pull inputs lead: ``pull_valid`` to ``pull_valid_q`` through four
cells of hold delay, 256 ps at SS. Then the grant outputs (crossing) and
the worker table's read (memory).

The grade's builds
------------------

=====  ==========================================  ============  ============  =============  =============
Run    Change                                      Slice placed  Top placed    Slice final    Top final
=====  ==========================================  ============  ============  =============  =============
g1     islands reserved after the first placement  -12.6         -7.8          +50.0 / +6.8   -9.7 / +1.4
       (early); pull inputs 60 ps ahead
g2     pull inputs 10 ps ahead (from flat timing)  --            --            --             +24.0 / +7.7
g3     early islands topped up after               -12.6         --            +28.2 / +5.3   -28.4 / +7.0
       legalization
g4     islands in the free sites after repair      -51.0         -63.4         +14.1 / +5.5   -5.8 / +3.8
g5     islands in the free sites before repair,    -8.5          -38.9         +29.5 / +7.6   -10.4 / +3.0
       topped up after it
g6     as g5, and the threshold-voltage ECO on     -8.5          -38.9         +29.5 / +7.6   +34.7 / +3.0
       the routed database
g7     as g6, scan restitch mended (below)         -8.5          -38.9         +29.2 / +7.3   +47.3 / +5.1
=====  ==========================================  ============  ============  =============  =============

Final columns give setup / hold from the flow's extraction. Whole sign-off
runs of the slice: g1 +58.1 / +5.2, every check passed but the record
(the grade had no row yet); g6 failed equiv, rtl and gatesim as well
(below); g7 +26.5 / +6.4, every check passed but the record (row 52).

Pull inputs (g1 to g2)
~~~~~~~~~~~~~~~~~~~~~~

In g1 the top's worst setup path was ``pull_valid`` (-9.7): to meet the
hold that the constraints ask 60 ps ahead of the top's mean, the flow put
two BUFx2, an HB4 delay cell and two more BUFx2 behind the port, 220 ps at
SS of the 272 ps the path took. Flat timing of g1 at FF put clk's mean over
the top's own registers 3.4 ps after the mean over both levels (208.7 and
212.1 ps, 18,332 and 3,272 registers), and 4.0 ps in release 1.3. The
grade holds the pull inputs 10 ps ahead of the top's mean: 3.4 ps rounded
up, and 6 ps for the hold that reads worse in a flat session than in a
block alone. In g2 the pull inputs left the worst paths and the top ended
at +24.0. Budgets, "Port budgets" records the derivation; flat timing of
g6 puts the offset at 2.0 ps (208.9 and 210.9 ps), and the pull registers
at 5.5 ps, both under 10.

Spare islands (g1 to g5)
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 legalized the islands with every other cell after placement,
which moved their neighbours aside (115 cells in the slice and 73 at the
top in the 800 MHz build, 161 and 56 in g0) and, in 1.3, cost area, repair cells and 19 to 31 ps of clock
arrival at the slices' registers. Three placements were tried for the
grade:

- Early (g1, g3): islands after the first placement, ahead of the
  timing-driven placement. The registers then moved: in g1 the worst lay
  31.4 um from a spare of its kind (``make spare-reach`` failed on 35
  registers for ``buf_s``). Topped up after legalization (g3), the top
  needed 28 + 4 islands, over 2% of its cell area, and missed setup by
  28.4 ps in the flow. On the 800 MHz slice the same placement gave +49.4
  at placement against -13.5, but 377 more cells and 55.1 um2 more area at
  the end (``build/exp_early``), since repair kept the placement's buffers
  that 1.3's repair had removed.
- Free sites after repair (g4): each island cell goes to the free site
  nearest its point that the legalized placement leaves. Nothing else
  moves, but the spare flops joined ``scan_en`` after repair had buffered
  it (-51.0 at placement).
- Free sites before repair (g5, kept): as g4, between the legalization
  and repair, whose buffers are then legalized around the islands, and a
  top-up for registers that repair moved. 0 other cells moved at either
  level. Slice 22 + 1 islands, top 18 + 3 and the ``mgmt_clk`` island;
  every register within 23.5 um (slice) and 22.6 um (top) of each kind
  (``make spare-reach``, g7).

Against 1.3: the top clocks the slices' registers 6.3 to 13.9 ps ahead of
its own mean at SS (344.0 to 351.6 against 357.9 ps), where 1.3 had 19 to
31 ps; the top's port hold cells fall from 82 to 60 and the slice's rise
from 162 to 174. The pool's cost by class is in ``release_1_4.rst``.

Threshold voltage on the routed database (g5 to g6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top of g5 ended at -10.4 on ``u_slice0`` to ``scan_out[3]``: 351.5 ps
inside the slice from its clock pin to the port, then 294 ps of top
buffers along the 300 um to the south edge, against half the period
outside. Repair after global routing had met it; detailed routing took it
back. A stage between routing and the final stage (``6_eco.odb``,
``flow/common/vt_eco.tcl``) extracts the routed wires and swaps each logic
cell on a path under 10 ps at SS to its SLVT twin, which keeps footprint,
pins and wires, and takes a round back if hold at FF falls. On g5's top it
swapped 4 cells (the path's BUFx2 and BUFx3) and took setup from -9.9 to
+34.9 ps, hold unchanged at +2.8 ps; the slice needed none.

A chain's buffer that feeds logic (g6 to g7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off of g6's slice failed equiv (one register's next state,
``u_locator.g_row[16].bank[30]``, differed from the synthesized netlist),
rtl and four gate-level runs (``BENCH FAIL case 44`` of the directed run,
among others). The placement's repair had put ``rebuffer129`` on the QN
net of chain 3's last flop, which also fed that register's hold term, and
the scan restitch after the tree took the buffer for the chain's end and
rewired its input to the new last flop. The restitch now leaves such a
buffer with the logic and moves only the port (commit 15c8945 of
``flow/common/scan_restitch.tcl``). The 800 MHz builds never met the case,
and came out byte-identical after the fix. In g7 the project's own proof
(``make GRADE=900 final-equivalence``) finds both final netlists equal to
the patched RTL.

Flat timing and worst paths of g7
---------------------------------

Flat timing of g7 (``make GRADE=900 flat-timing``): setup +44.4 ps at SS
and hold +5.1 ps at FF in the functional mode, +876.2 / +5.1 ps in shift.
At FF clk's mean over the top's own registers lies 4.5 ps ahead of the mean
over both levels (202.2 against 206.7 ps), so the 10 ps hold lead of the
pull inputs is stricter than flat timing needs. The worst 50 setup paths:

=========  =========================
Class      Flat, g7: paths, worst
=========  =========================
memory     31, +58.3
pull       0
skew       0
wire       0
crossing   19, +44.4
logic      0
=========  =========================

The grant outputs (``grant_data``, 6 cells behind their port flops in the
east strip) and the scan ports into slice 1 lead, then the worker table's
read into the dispatcher. The placed slice's worst 50 of g7 are all logic
depth from ``u_input.read_slot`` into the count array (23 to 25 cells,
-8.5 at placement), which the tree's repair closes; the placed top's are
the scan ports into slice 0 (wire, -38.9 at placement), the grant outputs
and the worker table.

RTL
---

No path's report showed a miss that placement, sizing, threshold voltage
or skew could not close, so the grade's RTL is release 1.3's shipped
function unchanged (no patch of its own).
