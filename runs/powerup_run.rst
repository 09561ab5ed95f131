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

The pinned states and the values expected after both resets are read from
the case file ``powerup.mem`` in the folder given by ``+cases=``. The
reference model writes it, after a core reset and a management reset
applied together that drop the pending request without an access. The
moving sample is compared with the testbench's scoreboard, which the core
reset clears. The testbench's own checks of the ports during a reset stay
on.

After each episode the run checks the following.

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

The clean state is read as follows. Every value read must be 0, except the
status register (0x0001), which reads 1. The case file lists the reads of
the local registers and the slices for the start state, and those of the
first three parts below for each pinned state.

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

Whole state by backdoor
-----------------------

``make powerup-backdoor`` runs ``+test=powerup +backdoor`` with a compare
bound into the testbench from a file of its own. In every episode it reads
the design by instance name at the point where the run's own checks of the
clean state begin, after the sweep and the status read, and compares every
item below with 0, its value after a clean reset. A worker entry of 0 has
all fields 0 and a consistent parity bit. The credits are the entries' bits
13:6, so the table compare covers them.

===========================  =====  ================================================
Item                         Count  Read from
===========================  =====  ================================================
worker entry                 2,048  worker-table memory of the dispatcher
grant counter                  256  counter memory
register 0x0002                  1  the injection flops of the register file,
                                    packed as the register reads
register 0x0003                  1  parity count
registers 0x0010 to 0x001F      16  occupancy and error counts of each slice
slice error events               4  register-file flops ahead of the error counts
slice injection                  4  ``stat_inject`` of each slice
counter high word                1  high word held for a counter read
===========================  =====  ================================================

A differing item fails the run with the first item in that order and the
count. On the RTL of release 1.0.1 the compare fails in the episode whose
read of 0x0002 fails without it, 169 cycles before that read::

  BENCH FAIL powerup backdoor inject_worker_one, core first: register 0002 holds 8000000c, clean 0, 1 of 2331 items differ (cycle 7678)

On the patched RTL the run passes with the same 201,335 cycles as without
the compare, and the compare reports
``powerup backdoor: 2331 items compared after each of 33 episodes``. The
target passes only when both hold.

==================  =================================  ==========
RTL                 Result with ``+backdoor``          Run time
==================  =================================  ==========
1.0.1, no fix       fail, episode 2 of 33, register    1 to 2 s
                    0x0002
1.1, with the fix   pass, 33 episodes                  14 to 19 s
==================  =================================  ==========

Run times include compilation. The whole target took 15 to 19 s on four
cores of a machine loaded by other runs. The sign-off's bench check passed
with the event in the power-up test file, in 28.7 s of simulation against
the budget of 40 s on the same loaded machine.

With the copy of the testbench whose failures do not end the run, the
compare on the RTL of release 1.0.1 fails in exactly the 7 episodes of the
pinned writes to 0x0002, each with register 0002 as the only differing item,
so the pinned table accesses leave no trace anywhere in the tables. A copy
of the patched RTL whose sweep writes 3 to worker 2047 and 1 to bit 32 of
counter 200 failed in the start episode with
``worker 2047 holds 3, clean 0, 2 of 2331 items differ``. Both copies were
made by hand and are not part of CI.

Expected values from the model
------------------------------

The pinned states were first a table in the power-up test file, and the
clean values came from the scoreboard. They now come from the reference
model, as for the late change. The model's core reset clears the error
injection register, the error counts and the parity count as well, which
the RTL's core reset does and the model had left out. The patched
generator writes ``powerup.mem`` (392 lines, the start state and 16 pinned
states), and ``make eco-sources`` compares it with the patched
``tests/cases``. No line of the run's output changed::

  powerup: 201335 cycles, 0 grants, 0 empty, 0 transfers discarded by resets, latency up to 0
  BENCH FAIL powerup inject_worker_one, core first: 0002 reads 8000000c after both resets, clean 00000000 (cycle 7847)

==============================  ==========================================  ========
Run                             Result                                      Run time
==============================  ==========================================  ========
``make eco-test``               12 of 12 runs pass                          --
``make powerup-fails``          fails as expected, same line                1.2 s
``make powerup-backdoor``       pass on 1.1, fails as expected on 1.0.1     14.3 s
sign-off, bench check           16 of 16 items, 30.4 s of simulation        --
                                against the budget of 40 s
==============================  ==========================================  ========

In the sign-off's bench the power-up run took 8.2 s of the 30.4 s in
Verilator, on three cores of a loaded machine, where the earlier record
gives 5.9 s. A copy of the case file
whose expected credit of worker 0x45 after ``config_pool`` was changed to 7
failed the patched run with
``BENCH FAIL powerup config_pool, core first: 3045 reads 00000000 after both
resets, clean 00000007``. That copy was made by hand and is not part of CI.

Not checked
-----------

* Through the register port, the run still reads only a sample of the
  worker table and the counters. The full compare is made by the backdoor,
  on the RTL in the simulator only, and not in the sign-off's bench. The
  sample is compared with the scoreboard and not with the model.
* The model writes one set of expected values for each pinned state, so
  both orders of release are checked against the same values.
* The backdoor leaves out the register file's flops that have no reset
  (``stat_inject_bits`` and ``access_rdata``), the register port, the
  dispatcher's pipeline and summary tables, the sweep, and the slices'
  memories and flops.
* The pinned table accesses and the reads cannot show a fault in these
  orders, so only the 7 pinned writes to 0x0002 tell the two RTLs apart.
  The ``reg_ack`` check did not fire on the RTL of release 1.0.1.
* The resets fall only in the management cycle before the edge that sets
  the request flop, with one management period (10 ns) and phase (3.3 ns).
* The order in which the core leaves reset while the management reset has
  never been applied stays excluded and is not run.
* The gate-level runs are sign-off's alone. In run 35 (release 1.1) its
  gatesim check passed the power-up run on the synthesized and the final
  netlist of the patched top, from three random starts and from all ones
  (``BENCH PASS`` in all eight). The backdoor compare runs on the RTL only.
* The Verilator runs on the RTL of release 1.0.1 were made by hand and are
  not part of CI. ``make powerup-fails`` uses the simulator only.
