Integration notes
=================

The RPC request scheduler is delivered as one hardened block, ``sched_top``,
which contains four instances of the hardened partition ``sched_slice``. The
block is 318.17 x 413.64 um, taller than wide, and sits with its west edge
toward the ingress pipes and its east edge toward the egress credit path and
the traffic manager. It runs at 800 MHz at the slow corner (SS, 0.63 V,
100 C). The meaning of each port is given in Interface, "Top ports".

Ports and budgets
-----------------

Budgets count from the block's mean clock arrival at its port registers, and
the port registers sit within 62.5 ps of that mean. The chip side of each path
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

The east ports have a flop at each pin and no logic before or after it. The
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
``mgmt_rst_n``  4 cycles of ``mgmt_clk``        two-flop synchronizer on ``mgmt_clk``
==============  ==============================  ============================================

The clock tree's insertion delay at ``clk`` and ``mgmt_clk`` is given in the
Liberty view of ``sched_top``. At sign-off (run 14 of the runs table) the
mean ``clk`` latency at the top's registers is 422.9 ps at the slow corner.
The chip tree should balance the block's clock pins against that figure.

Both resets are sampled by synchronizers, and all registers reset
synchronously, because the ASAP7 scan flops have no asynchronous reset. Each
clock must therefore run while its reset is low. The minimum lengths above are
those of Interface, "Resets". A reset may be applied alone or together with the
other, in any order.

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
report (``build/sched_top/reports/scan_chains.txt``). At RTL freeze slice
chains 0 to 2 hold 937 flops and invert, chain 3 holds 934 and does not,
chains 16 and 17 hold 1,080, chain 18 holds 1,079 and inverts, and chain 19
holds 86 (run 14). A chip-level chain that joins chain 19 to a
``clk`` chain needs a lockup latch at that junction.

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
from the workload run on the final netlist, is 224.2 mW (run 14, an estimate
that rests on the typical-only fakeram views).

Hand-off views
--------------

``make handoff`` builds the views of both levels under ``build/handoff/``, in
one folder for each level.

==================  ==========================================================
View                Contents
==================  ==========================================================
GDS                 the final layout, with the slices merged into the top
LEF                 outline, pins and obstructions
Liberty             timing view, one file for each corner (slow and fast),
                    written without the constraints' driving cells
netlist             the final Verilog netlist, with scan
SPEF                extracted parasitics, one file for each corner
SDC                 constraints for the functional and the shift mode
budgets             the port budgets of each level
flat timing         setup and hold reports of both levels timed flat, with
                    extracted parasitics
ECO database        the routed database after the late change
==================  ==========================================================

The Liberty and LEF of ``sched_slice`` are those that the top was built with.
The fakeram macros have no layout in the PDK, so the GDS holds them as empty
cells. The chip must supply memory layouts of the same size and pins.

Late change
-----------

After sign-off the slice takes one functional fix as an ECO on its routed
database. When a queue's last entry is granted in the slot in which a request
enters that queue, head and tail both take the new entry. The frozen design
instead holds that request in the input buffer for one slot (Interface, "Cases
that meet on one resource"), so after the change ``reqN_ready`` no longer falls
for this case. No other behaviour at the ports changes.

The ECO applies to all four slice instances and keeps the slice's outline, pin
positions and macro placement. The LEF views of both levels are therefore
unchanged, and the top is rerouted only where the slice's new timing view
demands it. At most 3% of the slice's instances change. The patched netlist is
proved equivalent to the patched RTL, and flat timing of both levels is rerun.
The GDS, netlist, SPEF and Liberty views of the hand-off are then those of the
ECO.
