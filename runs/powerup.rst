Power-up with the core reset released first
===========================================

The testbench starts every run in an order that lets the management reset
act before the core leaves reset. This probe tried the other order on the
frozen RTL: both resets high in a random start state, ``rst_n`` pulsed low
for its minimum of 4 cycles, and ``mgmt_rst_n`` falling 4 cycles before the
core release (the resets together), 8 cycles after it, or 3,000 cycles after
it, then held for 4 edges of ``mgmt_clk``. The body is the workload run.
After it, every worker entry and grant counter is compared with the
scoreboard, and registers 0x0001 to 0x0003 and the slice error counters are
read.

The probe is ``tests/probes/powerup_order.patch``, a patch of the testbench
of commit e4a6e97 that adds ``+start=core_early``, ``+mgmt_offset=N`` (core
cycles from the core release to the fall of ``mgmt_rst_n``), start states
pinned by ``+pin_address``, ``+pin_wdata`` and ``+pin_write``, and
``+full_config``, which also writes 0x0002 to 0 and the credit of every
configured worker. ``tests/probes/powerup_pins.txt`` lists the pinned cases
(name, offset, address, write data, write flag). The random starts ran in the
project's simulator with a two-state random start of ``sched_top`` and in
Verilator with random reset values. The probe is not part of ``make test``.

Cause
-----

The register port's ``request`` flop is cleared only by the management
reset. The core side samples it through its synchronizer as soon as the core
reset ends, and the access then uses ``request_address``,
``request_wdata`` and ``request_write``, which no reset clears. An access to
a local register is taken during the sweep. An access to a worker entry or a
grant counter waits for the sweep and is made only if ``request`` is still
set when it ends, which needs the management reset to come later than about
2,050 cycles after the core release (dropped at 2,020, made at 2,060).

Random start states
-------------------

===========  ===================  ====  ====  ====  ==============  =========
Simulator    ``mgmt_rst_n`` from  Runs  Pass  Fail  Taken / made    Lasting
             core release                             by the core     change
===========  ===================  ====  ====  ====  ==============  =========
simulator    -4                   100   90    10    19 / 6          0
simulator    +8                   100   90    10    19 / 6          0
simulator    +3,000               200   175   25    44 / 21         0
Verilator    -4, +8, +3,000       600   600   0     59 / 36 each    0
===========  ===================  ====  ====  ====  ==============  =========

Every access made in these runs went to an unlisted address during the
sweep, and left no state. All 35 failures in the simulator read
``reqN_ready high in reset``: ready fell after the fifth edge with ``rst_n``
low, which is finding R4-3 of the design review and not this probe's. A
start state that keeps ``request`` set to the end of the sweep came up in 3
of 200 seeds in the simulator and 1 of 200 in Verilator, and none of those
accesses went to a register with state.

Pinned start states
-------------------

Writes to 0x0002 (1 in 65,536 addresses) and to worker entries are too rare
to draw, so 16 start states were pinned, each run in both simulators with
the same outcome.

====================================  =================================  ===========================
Access                                Effect                             After the normal
                                                                         configuration
====================================  =================================  ===========================
write 0x0002, armed, target 3         stays armed through the sweep and  fails: ``w64 credit 2, got
                                      flips one or two bits of the       reason 3`` and ``w64
                                      first worker-table write           service 3, table has 0``
write 0x0002, target 1 or 2           lost, since the slices are in      register reads back the
                                      reset during the sweep             written fields
write 0x2000 + w                      worker w enabled with a random     mended if w is configured
                                      service and user field
write 0x3000 + w                      worker w credit set                fails: ``w80 no credit,
                                                                         got 1/2``
read of a counter, entry or register  none                               passes
====================================  =================================  ===========================

With the normal configuration 5 of the 16 cases pass. With
``+full_config`` 14 pass, and the other 2 are entries of workers that the
testbench never configures. In the simulator, ``reg_ack`` rose without ``reg_req`` in 11 of
the 16 pinned runs, at management cycle 55 or, for a worker access, after the
sweep (cycle 2,095), whenever the access ended before the management reset.
After the management reset no stray ``reg_ack`` and no unknown output was
seen.

Result
------

The order is not safe, and it is now excluded at power-up (Interface,
"Resets"; Integration notes, "Clocks and resets"). Design review R4-4
records the finding, which needs an RTL change (clearing ``request`` with
the core reset as well), left to a later revision. The testbench keeps the
allowed orders only, so no run of ``make test`` or of sign-off covers the
excluded one.

Release 1.1 fixes the finding in the register port (Design review, R4-4).
Its power-up run (``runs/powerup_run.rst``) applies both resets together
from the start state and from the 16 pinned request states, fails on the RTL
of release 1.0.1 and passes on that of 1.1. The order in which the core
leaves reset before the management reset has been applied at all stays
excluded, now by the rule that ``mgmt_rst_n`` falls at least two cycles of
``clk`` before ``rst_n`` rises.
