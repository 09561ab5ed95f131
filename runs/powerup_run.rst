Power-up run of release 1.1
===========================

The power-up run (``+test=powerup``) applies ``rst_n`` and ``mgmt_rst_n``
together and reads the state that they leave. It has 33 episodes. The first
starts from the simulation's own start state, with both resets low from time
zero. ``rst_n`` is released after its minimum of 4 cycles of ``clk`` and
``mgmt_rst_n`` after its minimum of 4 cycles of ``mgmt_clk``, so the core
leaves reset before the management reset has acted. The other 32 take each of
the 16 request states pinned by the probe of the power-up order (Power-up
with the core reset released first, "Pinned start states") once with the
core released first and once with the management reset released first.

A pinned state is reached through the ports. The testbench raises
``reg_req`` with the pinned address, write data and write flag, and both
resets fall in the management cycle before the edge that sets the request
flop, 0 to 3 core cycles apart in either order. The core is therefore in
reset when the flop is set. With the core released first, ``rst_n`` rises
after its minimum while ``mgmt_rst_n`` is still low. With the management
reset released first, ``rst_n`` stays low for 1 to 36 core cycles after the
rise of ``mgmt_rst_n``. The probe's offsets of the management reset belong
to the excluded order and are not used.

After each episode the run checks the following. Expected values come from
the testbench's scoreboard, which the core reset clears. The testbench's own
checks of the ports during a reset stay on.

========================  ========================================================
Check                     Failure line, after ``BENCH FAIL powerup NAME:``
========================  ========================================================
acknowledge               ``reg_ack high before a request``, when ``reg_ack`` is
                          high at a ``clk`` edge between the resets and the first
                          ``reg_req`` after the management reset
pinned request            ``pinned request not cut by the management reset``
status in the sweep       ``status read answered after the sweep`` or ``status
                          read in the sweep aborted``, for a read of 0x0001
                          raised once both resets have ended
clean state               ``ADDRESS reads VALUE after both resets, clean VALUE``
table write               ``ADDRESS reads VALUE after a write of VALUE``, for a
                          worker entry written after the checks of the state
========================  ========================================================

The clean state is read as follows. Every value read must be 0, except bit 0
of the status register (0x0001).

========================  ========================================================
Part                      Registers read after each episode
========================  ========================================================
local                     0x0001, 0x0002, 0x0003
slices                    0x0010 to 0x001F
pinned worker             entry and credit of worker w, where w is bits 10:0 of
                          the pinned address (the entry's parity flag included)
pinned counter            both words of counter n, for a pinned address 0x1000 +
                          2n
sample                    entry and credit of 4 workers and both words of 4
                          counters, moved from episode to episode
========================  ========================================================

Cause and fix
-------------

The register port's request flop is cleared only by the management reset.
On the RTL of release 1.0.1 a core reset that ends before the management
reset has acted lets the core take the flop as a request and make one access
with the held address, write data and write flag (Design review, R4-4). An
access to a local register is made during the sweep. In the run, every
pinned write to the error injection register (0x0002) is made when the core
is released first. It stays in the register, and one with target 3 stays
armed and flips bits of the first worker-table write. An access to a worker
entry or a counter waits for the sweep, and the management reset clears the
request long before the sweep ends, so the pinned table accesses leave no
trace on either RTL.

The reset fix adds the synchronizer ``u_mgmt_reset_core``, which puts
``mgmt_rst_n`` on ``clk``. A core reset that ends while it is seen low
leaves the core side of the port waiting until the management reset has
ended and the request has been seen low. With the fix no episode leaves a
trace.

Results
-------

The runtimes of the simulator include its compilation. Those of Verilator
are of the run alone, built with the options of the sign-off's bench build.
The line on the RTL of release 1.0.1 is the same in both simulators::

  BENCH FAIL powerup inject_worker_one, core first: 0002 reads 8000000c after both resets, clean 00000000 (cycle 7847)

==================  =========  ===================  =======================  ========
RTL                 Simulator  Start                Result                   Run time
==================  =========  ===================  =======================  ========
1.0.1, no fix       simulator  four-state           fail, episode 2 of 33    1 to 2 s
1.0.1, no fix       simulator  two-state random 1   fail, same line          --
                               to 4
1.0.1, no fix       Verilator  zeros, all ones      fail, same line          1.2 s
1.1, with the fix   simulator  four-state           pass, 201,335 cycles     12 to 16 s
1.1, with the fix   simulator  two-state random 1   pass                     --
                               to 3
1.1, with the fix   Verilator  zeros (bench check)  pass                     5.9 s
1.1, with the fix   Verilator  all ones, random     pass                     --
                               seeds 3 and 5
==================  =========  ===================  =======================  ========

On the RTL of release 1.0.1, a copy of the testbench whose failures do not
end the run shows every failing episode. All are pinned writes to 0x0002
with the core released first. The start state of the simulation passes on
both RTLs in every start that was run.

======================  ===========================  ==============================
Pinned state            0x0002 after the resets      Worker 2 read after a write of
                                                     the value in parentheses
======================  ===========================  ==============================
inject_worker_one       8000000c                     80278dc2 (00278dc3)
inject_worker_two       8001081c                     0076a941 (0076a947)
inject_worker_early     8000000c                     80c5c4ca (00c5c4cb)
inject_worker_sweep     8000000c                     8114e04e (0114e04f)
inject_bucket           00000005                     as written
inject_link             00000009                     as written
inject_fields           0001abc0                     as written
======================  ===========================  ==============================

``make eco-test`` passed all twelve runs on the patched RTL in the
simulator (72 s for the twelve, with compilation). ``make powerup-fails``
passed, and failed as it should when given the reset fix as well. The
sign-off's bench check (``--only lock,design,bench``) passed all twelve runs
in 25.8 s together against the budget of 40 s. It gave 19.6 s for the eleven
runs before the power-up run was added.

Not checked
-----------

* The worker table, the credits and the grant counters are not compared in
  full after each episode. A full compare through the register port would
  take about 450,000 cycles an episode. Over the run, 132 workers and 132
  counters are sampled besides the pinned ones.
* The pinned table accesses and the reads cannot show a fault in these
  orders, so only the 7 pinned writes to 0x0002 tell the two RTLs apart.
  The ``reg_ack`` check did not fire on the RTL of release 1.0.1.
* The resets fall only in the management cycle before the edge that sets
  the request flop, with one management period (10 ns) and phase (3.3 ns).
* The order in which the core leaves reset while the management reset has
  never been applied stays excluded and is not run.
* No gate-level run was made. The random and all-ones starts above are of
  the RTL.
* The Verilator runs on the RTL of release 1.0.1 were made by hand and are
  not part of CI. ``make powerup-fails`` uses the simulator only.
* Interface, "Resets" and Design review, R4-4 still give the power-up rule
  of release 1.0.1.
