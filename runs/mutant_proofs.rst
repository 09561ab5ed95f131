Proofs on the two surviving top mutants
=======================================

The mutant check of the top leaves two survivors, both in the reset term of
the allocator's group select (``sched_free_alloc.sv``, line 58,
``group_pick_valid <= ~rst & (|group_any)``).

======  =========  ===========================================  =========
Number  Class      Mutation                                     Slice
======  =========  ===========================================  =========
6       all        ``~rst`` stuck at 1                          slice 2
106     control    ``rst`` stuck at 0 in ``~rst``               slice 0
======  =========  ===========================================  =========

Both give ``group_pick_valid <= |group_any``, so the group select is valid
during the slice reset as well. Each mutation was written into a copy of the
slice's RTL under ``build/formal``, which differs from ``rtl/`` in that one
line. ``make mutant-proofs`` runs everything below.

Method
------

A full-top comparison from reset holds four slices, 34 memories and the
sweep of 2,048 cycles. The comparison is instead made on one slice, and a
second proof shows that the top drives every slice's reset as the slice
proof assumes. The four slices are the same module on the same reset, so
the slice proof covers both mutants wherever they are placed.

The slice miter holds the original slice and the mutated one, both
flattened by Yosys (``read_slang``), with shared inputs. Each copy has 1,650
registers (3,735 bits), of which 1,555 sit behind clock gates. The
following are compared in every cycle:

* every output of the slice (``req_ready``, the responses, the summary,
  the status outputs and ``scan_out``)
* the enable of each of the 8 memories, its write enable and address while
  enabled, and its write data while writing

The rules of the comparison are these.

* Both copies start in the same state, which is otherwise free, at the
  first cycle in which the slice's ``rst_n`` is low.
* ``rst_n`` is low in the first 2 cycles, and whenever it falls it stays low
  for at least 2 cycles.
* Every other input is free in every cycle, ``scan_en`` included.
* Each memory is a black box whose read data is free in every cycle and
  the same for both copies. This covers any memory behaviour, given equal
  contents at the start, which the compared pins then keep equal.
* A register behind a clock gate is clocked by ``clk`` and holds its value
  while the gate's enable is low, which is how the latch-based gate acts at
  a rising edge when the enable settles within the cycle.

The top's side is proved on ``sched_reset_sync`` and ``sched_sweep`` alone.
Once the synchronized core reset has been high, the four ``slice_rst_n``
are equal, each is low in the cycle after a high core reset, and every low
phase lasts at least 2 cycles. This covers the slice rule from the first
cycle in which the top's reset reaches the slices.

Results
-------

Yosys 0.69 with SBY, on one thread each, two or three checks at a time.

=============================================  ============  ===========  ==========
Check                                          Engine        Result       Time
=============================================  ============  ===========  ==========
slice reset, low at least 2 cycles             abc pdr       proved       0.03 s
slice reset, from power-up (bad input)         abc pdr       fails, 0     0.01 s
slice reset, low at least 2,050 (bad input)    abc bmc3      fails, 2050  134 s
slice reset, low at least 2,049                abc pdr       no answer    stopped, 20 min
mutant 6, 8 cycles                             smtbmc yices  passes       90 s
mutant 106, 8 cycles                           smtbmc yices  passes       73 s
mutant 6, reset of 1 cycle (bad input)         smtbmc yices  fails, 4     28 s
mutant 106, reset of 1 cycle (bad input)       smtbmc yices  fails, 4     28 s
mutant 6, 20 cycles                            smtbmc yices  no answer    cycle 8 stopped after 8 min
mutant 6, unbounded                            abc pdr       no answer    stopped, 25 min
=============================================  ============  ===========  ==========

``make mutant-proofs`` ran again on the main line once its sed quoting was
mended (commit e078980), with the same verdicts: the slice reset
proved and both bad inputs failing, mutant 6 passing 8 cycles in 53 s and
mutant 106 in 49 s, and each one-cycle reset failing in step 4.

Figures after "fails" are the cycle of the counterexample. Both mutants are
thus proved equal to the original slice at every compared pin for 8 cycles
from reset (cycles 0 to 7), under the rules above. With the shortest reset
the slice's internal reset is high in cycles 1 and 2, the copies differ in
the allocator in cycles 3 and 4, and a request can reach the allocator in
cycle 5 at the earliest, so the bound covers the first release and three
cycles after it.

With a reset of one cycle the mutant's group select still holds the group
of the start state. In the counterexample the mutant takes entry 256 (group
8) in the first cycle after the reset, the original takes entry 0 a cycle
later, and the enqueue of cycle 4 writes the payload memory at different
addresses::

  failed assertion miter.\memory.u_payload.g_bank[0].u_sram.g_256x128.u_macro.u_port
    ._witness_.check_assert_slice_rules_sv_63_88929 at slice_rules.sv:63 step 4

From power-up, before the core reset has been seen, the four slice resets
can differ and a low phase can be a single cycle, so the power-up cycles
before the reset reaches the slices are outside the claim. The run with
2,050 cycles fails in cycle 2,050, so some low phase is shorter than 2,050
cycles. The RTL gives 2,049 after a core reset of one cycle (the reset
cycle and the 2,048 cycles of the sweep), but no trace was read to confirm
that.

What stopped
------------

* The first version of the miter kept the clock gates as latches
  (``multiclock on``) and only assumed equal start states. smtbmc with yices
  needed 11 minutes for the second step and was stopped. Moving the gated
  registers onto ``clk`` and feeding both copies one start value brought
  8 cycles down to under 90 seconds.
* abc bmc3 on the same miter checked cycles 0 to 7 in 160 s, and cycle 8 had
  no answer after 22 minutes when it was stopped.
* abc pdr on the miter of mutant 6 had reached its frame 3 without an
  answer when it stopped at its limit of 25 minutes, so no unbounded result
  exists.
* smtbmc with yices to 20 cycles passed cycles 0 to 7 within a minute and
  had no answer for cycle 8 after 8 minutes, when it was stopped. abc bmc3
  stalled at the same cycle, so 8 cycles is the depth reached.
* abc pdr on the full bound of 2,049 cycles gave no answer in 20 minutes.
  Only the bound of 2 cycles, which the slice proof needs, is proved.
* A stronger check, that every register of both copies is equal from the
  second cycle after the release, fails in cycle 5.
  ``u_pipeline.waiting_entry`` copies ``op_entry`` in every cycle, and in
  cycle 4 the original's entry register still holds the stale entry of the
  start state while the mutant's holds entry 0. That register, and those
  that copy it, are read only with a valid operation, so the outputs stay
  equal, but the state of the two designs is not the same.

Not covered
-----------

* Anything after cycle 7. That a longer reset, or a later one, adds nothing
  new is an argument from the RTL and not a proof: during the reset the two
  copies differ only in ``group_pick_valid``, which only the reset-gated
  refill reads, so the last two cycles of any reset start as in the proof.
  After the release the copies differ in state registers that no valid
  operation reads.
* The power-up cycles before the top's synchronized reset reaches the
  slices (three cycles after ``rst_n`` falls).
* The clock gates are modelled as enables, not as latches.
* The top-side proof runs on a harness that instantiates
  ``sched_reset_sync`` and ``sched_sweep`` wired as ``sched_top`` wires
  them, not on ``sched_top`` itself. That the top drives each slice's
  ``rst_n`` straight from ``slice_rst_n`` was read from the RTL, not proved.
