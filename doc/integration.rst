Integration notes
=================

The RPC request scheduler is delivered as one hardened block, ``sched_top``,
which contains four instances of the hardened partition ``sched_slice``. The
block is 305.75 x 397.44 um, taller than wide, and sits with its west edge
toward the ingress pipes and its east edge toward the egress credit path and
the traffic manager. It runs at 800 MHz at the slow corner (SS, 0.63 V,
100 C). A 900 MHz grade of the same function, built from the same RTL, keeps
the outline, pins, pin order and bumps and drops into the same place. The
meaning of each port is given in Interface, "Top ports".

Ports and budgets
-----------------

Budgets count from the block's mean clock arrival over the registers of both
levels, the slices' and the top's (Budgets, "Port budgets"), and every port
path meets its budget against that mean in flat timing. The chip side of each path
must meet the outside delay below, measured against the same clock. The block
assumes a ``BUFx4_ASAP7_75t_L`` driver on each input and a 5 fF load on each
output.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 17 17

   * - Edge
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - west
     - ``reqN_valid``, ``reqN_data``, ``reqN_ready`` (N = 0 to 3)
     - ``clk``
     - 600 ps
     - 560 ps
   * - east
     - ``pull_valid``, ``pull_worker``, ``pull_credit``, ``pull_ready``,
       ``grant_valid``, ``grant_data``
     - ``clk``
     - 812.5 ps (65%)
     - 812.5 ps (65%)
   * - south
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``mgmt_clk``
     - 4 ns
     - 4 ns
   * - south
     - ``rst_n``, ``mgmt_rst_n``
     - its clock
     - 50%
     -
   * - south
     - ``clk``, ``mgmt_clk``
     -
     -
     -
   * - south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - shift mode
     - 5 ns (50%)
     - 5 ns (50%)

The east ports have a flop at each pin and no logic before or after it, except
``pull_ready``, which is its flop ANDed with the synchronized core reset. The
request ports are buffered at the west edge and registered in the slices. The
register port follows the four-phase handshake in Interface, "Register port",
and its requester must hold ``reg_write``, ``reg_addr`` and ``reg_wdata``
stable while ``reg_req`` is high. The exact pin positions are in the LEF view.

Clocks and resets
-----------------

==============  ==============================  ============================================
Input           Period or minimum length        Inside the block
==============  ==============================  ============================================
``clk``         1.25 ns (10 ns in shift mode)   one tree, rooted at the south edge and
                                                balanced across the four slices
``mgmt_clk``    10 ns, asynchronous to ``clk``  register port only
``rst_n``       4 cycles of ``clk``             two-flop synchronizer on ``clk``
``mgmt_rst_n``  4 cycles of ``mgmt_clk``        two-flop synchronizer on ``mgmt_clk``, and
                                                a second one on ``clk``
==============  ==============================  ============================================

The clock tree's insertion delay at ``clk`` and ``mgmt_clk`` is given in the
Liberty view of ``sched_top`` at each corner. In the 800 MHz layout (run 73
of the runs table) the mean ``clk`` latency is 364.2 ps at the top's own
registers at the slow corner and 217.7 ps at the fast corner (the flow's
final timing). The slices' registers arrive at 352.4 to 362.1 ps and 216.5
to 228.8 ps, so the mean over both levels lies up to 12 ps ahead of the
top's. The chip tree
should balance the block's clock pin against the mean over both levels,
which is the reference of the port budgets.

Both resets are sampled by synchronizers, and all registers reset
synchronously, because the ASAP7 scan flops have no asynchronous reset. Each
clock must therefore run while its reset is low. ``mgmt_clk`` may stop while
the register port is idle (``reg_req`` and ``reg_ack`` low). The minimum
lengths above are those of Interface, "Resets". ``mgmt_rst_n`` is also
sampled on ``clk``, so both resets may be applied together at their minimum
lengths in any order of their edges. At power-up, ``mgmt_rst_n`` must fall at
least two cycles of ``clk`` before ``rst_n`` rises. Only the management reset
clears the register port's request flop, and no logic can tell that flop's
start state from a request without a power-on reset, so a core that leaves
reset before the management reset has been applied can take it as an access
to an unknown address. After power-up a reset may be applied alone or
together with the other, in any order. A scan test leaves the reset
synchronizers and the request flop with shifted data, so after it both
resets must be applied as at power-up. A register access that is never
acknowledged after a broken reset rule (for example a management reset while
``mgmt_clk`` is stopped) is ended by a management reset with ``mgmt_clk``
running.

Where a system cannot keep the power-up rule, software must, after both
resets and before any pull or worker write, write 0 to the error injection
register (0x0002) and write the configuration and the credit of every worker
that it uses. A stray access can arm an injection into the first
worker-table write, and a worker configuration write keeps the live credit.
A worker that is never written may hold a random entry and must not pull
(Design review, R4-4).

After ``rst_n`` rises, the block clears its worker table and grant counters in
a sweep of 2,048 cycles (2.56 us). ``reqN_ready`` and ``pull_ready`` stay low
until it ends. A management reset affects only the register port, and core
traffic continues.

The two clock domains meet only in the register port. Its request crosses to
``clk`` and its acknowledge to ``mgmt_clk`` through two-flop synchronizers, and
address, write data and read data cross as qualified data. Each crossing and
each asynchronous input is bounded by a maximum delay of 1.25 ns.

Scan
----

The block has 20 scan chains, each of one clock domain, with no lockup latch
inside. ``scan_en`` high shifts all chains, with both clocks at 10 ns, and
``scan_en`` must be held low in functional operation.

=========  ============================  ============  ==========================
Chains     ``scan_in``, ``scan_out``     Clock         Registers
=========  ============================  ============  ==========================
0 to 3     bits 0 to 3                   ``clk``       ``u_slice0``, chains 0 to 3
4 to 7     bits 4 to 7                   ``clk``       ``u_slice1``, chains 0 to 3
8 to 11    bits 8 to 11                  ``clk``       ``u_slice2``, chains 0 to 3
12 to 15   bits 12 to 15                 ``clk``       ``u_slice3``, chains 0 to 3
16 to 18   bits 16 to 18                 ``clk``       the top's registers
19         bit 19                        ``mgmt_clk``  the top's registers
=========  ============================  ============  ==========================

The chains pass through inverting scan flops (SDFHx1), so a pattern can come
out inverted. Chain lengths and inversions are given by the layout's scan
report (``build/sched_top/reports/scan_chains.txt``). The chains are stitched
by leaf of the clock tree, so their lengths follow the tree, and they hold
the spare flops. In the 800 MHz layout of release 1.5 slice chains 0 to 3
hold 947, 940, 933 and 936 flops, and chains 0 and 2 invert. At the top,
chains 16 to 18 hold 1,103, 1,080 and 1,082 flops, chain 16 inverts, and
chain 19 holds 86 (runs 72 and 73). The 900 MHz layout's chains differ in
length and inversion; its scan report gives them. A chip-level chain that joins chain 19 to a ``clk`` chain
needs a lockup latch at that junction.

Power
-----

The block has one supply and one ground rail. Its power mesh is on M8 and M9,
and its supply pins are on M9. Signals route on M1 to M7 and the mesh fills M8
and M9, so chip wiring should not cross the block.

The mesh is analysed with feed points from a bump array, one bump per rail
every 50 um, each spread over its 16 um pad. The chip must feed the block at
least that densely. The specification's static IR limit of 3% per rail is
spent inside the block, 1% in each slice and 2% at the top, counted from the
bumps. Any drop ahead of the bumps is outside this budget.

The 34 macros are estimated at 130 mW at 800 MHz. The block's total power,
from the workload run on the final netlist, is 225.1 mW at 800 MHz (run 73,
an estimate that rests on the typical-only fakeram views) and 253.0 mW
at 900 MHz (run 75). Each slice draws 51.9 mW and 58.4 mW.

Hand-off views
--------------

The hand-off holds two sets of views, one for each grade, under
``build/handoff/800/`` and ``build/handoff/900/``. Each set holds the views
of both levels, one folder for each level, and ``build/handoff/MANIFEST``
lists every file of both sets with its SHA-256 and the commit. The SDC
files of the 900 MHz set are the project's constraints headed by the
grade's settings (``SCHED_PERIOD_PS`` 1111, ``SCHED_PULL_HOLD_PS`` 10), so
that a reader of the SDC alone gets the grade's period and budgets.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the final layout, with the slices merged into the top
DEF                 the final placed and routed layout of the level, the
                    slices as blocks at the top
LEF                 outline, pins and obstructions
Liberty             timing view at the slow, typical and fast corners, each
                    written in a session of its own corner from the
                    constraints without their driving cells
netlist             the final Verilog netlist, with scan
SPEF                extracted parasitics at the slow, typical and fast
                    corners (one set of extraction rules, so the files
                    differ only in name)
SDC                 constraints for the functional and the shift mode
database            the final layout database
==================  ==========================================================

The Liberty and LEF of ``sched_slice`` are those that the top was built and
signed off with. The views carry the clock insertion delay from the clock
pin to the registers as ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs, and the top's tree meets the slices' clock pins early by that amount.
The slices are placed unmirrored in the top's west column, ``u_slice0`` at
the north and ``u_slice3`` at the south, with 5.4 um channels between them.
Their pins face the top's logic on the east edge and the request ports on the west edge, and their supply pins on
M6 are joined by the top's M7 straps.

Spare cells
~~~~~~~~~~~

Both levels carry a pool of spare cells in their base layers (Plan, "Spare
cells"): 21 islands in the slice and 23 at the top at 800 MHz, and 23 and
21 at 900 MHz with one more island on ``mgmt_clk``, each with one cell of
every kind and a tie-low cell, named ``spare_iNNN_KIND``. A later fix that
uses them changes metal and vias alone (Plan, "Metal-only changes"). No
spare is used in the delivered layouts. Unused spares have their inputs on
their island's tie net and no output net, and the spare flops are clocked by
``clk`` (one at the 900 MHz top by ``mgmt_clk``) and sit in the scan
chains, so that the chains are longer than the design's registers: 3,756
flops in the slice's 4 chains and 3,351 in the top's own 4 at 800 MHz. A spare that a later change uses keeps its name.

The fakeram macros have no layout in the PDK, so the GDS holds them as empty
cells, and DRC and LVS take them at their LEF pins. Their timing and power
rest on the typical-only Liberty views, derated by 10% early and late at
every corner, so the slacks of paths through them, the power and the IR drop are
estimates. The chip must supply memory layouts of the same size and pins.

Earlier releases
----------------

Up to release 1.4 the 800 MHz grade shipped the frozen RTL with the late
change and the reset fix made as ECOs on its routed layouts, and its hand-off
held a frozen and a patched set of views. Both changes are now part of the
RTL of both grades. The ECO scripts and patches stay in the repository,
outside the build, and run at commit a53a6b3.
