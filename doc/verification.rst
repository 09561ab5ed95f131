Verification
============

The self-checking testbench ``tb/sched_tb.sv`` drives ``sched_top`` at its
ports and tests the slices where they stand. A scoreboard checks every
response online: each accepted request is granted exactly once, requests of
one slice and queue leave in order, the order and summary-age rules of
Interface, "Pull dispatch" hold, empty responses give the right reason, and
worker credit is accounted. Outside the runs that inject errors, every
response must leave exactly 10 cycles after its pull's transfer, because a
pick misses only after an error has dropped its queue. The reference model
(``model/sched_model.py``) computes the expected outcome of the directed and
error cases, which ``model/gen_cases.py`` writes to ``tests/cases``
(``make cases``).

Plusargs
--------

=========================  ======================================================
Plusarg                    Effect
=========================  ======================================================
``+test=NAME``             the run, from the table below
``+seed=N``                seed of the bench's random numbers
``+start=ORDER``           order of the first resets: ``together``,
                           ``core_first`` or ``mgmt_first``; without it both
                           resets are held for eight management cycles
``+mgmt_period_ns=T``      period of ``mgmt_clk``, 10 ns by default
``+mgmt_phase_ns=T``       time of the first ``mgmt_clk`` edge, 3.3 ns by default
``+errors``                error injection in the random run
``+verbose``, ``+trace``   a note for each step, a line for each transfer
=========================  ======================================================

Each start order gives one reset its minimum length from the start state. In
``together`` the management reset lasts 4 management cycles and the core
reset 4 core cycles at its end. In ``core_first`` the core reset is the same
and the management reset lasts 12 cycles, so the sweep begins while the
management side is still in reset. In ``mgmt_first`` the management reset
lasts 4 cycles and the core reset 12 management cycles. A worker read is
requested in the first management cycle after the management reset, and a
request on every port and a pull wait for the first ready cycle after the
sweep (``first_cycle.mem``). Their outcome is checked against the model, and
each request must be accepted exactly in the 2,054th cycle after the rise of
``rst_n`` (Interface, "Resets").

Both resets change a quarter period after an edge of their own clock, as
asynchronous inputs do. A reset written at the edge itself is taken at that
edge by Verilator, which sign-off uses, and at the next edge by the
project's simulator, so the two would count the reset windows one cycle
apart (Design review, R4-3). Every window of Interface, "Resets" is checked
at its exact end: transfers accepted in the first three (pulls) and five
(requests) cycles of a core reset and none later, ready again from the
2,052nd (pulls) and 2,054th (requests) cycle after its rise, and ``reg_ack``
low after the third management edge of a management reset. Each was seen
to fail in both simulators with its bound one cycle tighter.

Responses are checked in the same way. The window of Interface, "Resets" is
taken to mean that a response due in the first three cycles of a core reset
leaves on time, and that none leaves later. The resets run times two core
resets from the transfer of a lone pull, so that its grant falls due in the
third and then in the fourth cycle of the reset. The first grant must leave
in exactly that cycle, and any response in the second reset fails the run.
A copy of the RTL whose grant flop is cleared as the synchronized reset
rises, a cycle early, fails the run in both simulators (``make
response-window-fails``, ``runs/response_window.rst``). A copy that clears
it a cycle late failed in the project's simulator at the first core reset
under traffic.

Runs
----

=========================  ======================================================
Run                        Checks
=========================  ======================================================
``+test=enqueue_rate``     each slice alone at one request every two cycles,
                           drained at the full grant rate, over four allocator
                           wraps (``enqueue_mps``)
``+test=grant_rate``       all slices backlogged, pulls at full rate
                           (``grant_mps``), then with register polling
                           (``grant_polled_mps``)
``+test=latency``          lone pulls in both slot phases while every port
                           enqueues (``pull_to_grant_cycles``)
``+test=workload``         rate-matched traffic on four ports, the power
                           activity of sign-off
``+test=burst``            with ``+start=mgmt_first``: the held enqueue in every
                           service row and at every key of every slice, the
                           fall of ready behind a held enqueue, one deep queue
                           of each slice enqueued and dequeued at the full
                           rate, all 512 entries of every slice filled and
                           drained
``+test=resets``           with ``+start=together``: each reset alone in
                           mid-traffic, both together at the minimum length, a
                           management reset in each cycle of a register
                           crossing at four phases a quarter core period apart,
                           a core reset in each core cycle of a crossing and at
                           every eighth cycle of a worker-table crossing, a
                           management reset of a worker write in its slot
                           after the sweep at eight offsets one core cycle
                           apart, a lone grant due in the third and then in
                           the fourth cycle of a core reset
``+test=crossings``        with ``+start=core_first +mgmt_period_ns=10.3``, a
                           management period of 8.24 core periods, so that the
                           phase walks across the core period in every
                           crossing: worker writes and reads under pulls, a
                           management reset in each cycle of a crossing, both
                           resets together, a core reset in each core cycle of
                           a crossing and at every eighth cycle of a
                           worker-table crossing, a management reset of a
                           worker write in its slot after the sweep at four
                           offsets
``+test=errors``           every single and double flip of a bucket-table word,
                           link and worker-table parity, bits beyond each word,
                           and link parity at key 0 and at one more key of
                           every service row of every slice while the other
                           queues of the row wait (``clears.mem``)
``+test=directed``         the directed cases of every serious review finding,
                           summary age at every offset, every service row and
                           every queue, and the capped counts of every service
                           row of every slice (``counts.mem``)
``+test=random``           with ``+seed=1``: random traffic with register
                           writes; with ``+seed=2 +errors``: the same, whose
                           last five rounds run at full traffic with single and
                           double bucket-table flips and link parity errors
                           injected into random slices
=========================  ======================================================

Held enqueue. An enqueue that meets the dequeue of its queue's last entry is
held for one slot. With one request waiting in a queue, a pull takes it and
four requests follow at offsets of one to four cycles, the first two to the
same queue or, for a control, to a queue whose number differs in one bit
(each bit in turn). The last of the four transfers must come exactly two cycles
later than in the control at the two offsets of one enqueue slot, and at no
other offset. With two or three requests waiting, nothing may be held. A
request three cycles behind a held one must transfer one cycle later than in
the control at exactly one offset, because ready is low while an enqueue is
held.

Capped counts. ``counts.mem`` takes single queues from 0 to 5 requests and
back next to two other queues of the row, writes a fresh queue while a better
queue of the row holds three, and drains every key of a row holding one or
two requests at the full rate. Each case runs in one service row of each
slice at a time, over all 32 rows. A count that another queue's update has
overwritten shows as a response out of key order or as a missed pick, which
the exact latency catches. The queue words lie in banks 0 to 2 of the bucket
table, the only banks that its bank choice selects.

Errors at full traffic. An injected double flip or link parity error drops at
most one queue of its slice, and the dropped queue becomes known only when a
later request of that queue is granted. The scoreboard then takes the
requests ahead of it as lost. While a drop is open in a slice, the order
rules are not judged for that slice's requests, responses are matched to
pulls by worker, a worker has one pull in flight at a time and pulls carry
credit, because a missed pick returns its credit late. After each error round
the traffic is drained, and what is still pending was lost. The occupancy of
each slice must then equal the requests that the scoreboard lost, and no
error counter may exceed its injections. A drop stays open while an injection
has not shown in the counters. The last round requires each kind of error to
have been counted.

Grant counters. A grant counter needs 2^32 grants to carry into its high
word, which no run can give through the ports. ``+test=counters`` reads low
and high words of several counters, including the high word captured by the
low read of another counter, and takes the worker-table parity count past its
saturation with over 65,535 pulls of a worker whose entry fails its parity
check. An extra bench of the top's sign-off configuration runs it with
``tb/sched_counter_backdoor.sv``, which is bound into the memory model
``fakeram_256x64`` and loads some counters near 2^32 and 2^64 after the sweep,
in the memory and in the scoreboard, so that the grants of the run carry into
the high word and wrap at 2^64. Sign-off does not allow a bind in the
design's bench, so this run counts for coverage and mutants but not at a
release.

Results
-------

Sign-off runs the same bench on the RTL, on the synthesized and final
netlists from random start states, for coverage and for mutants. The
function checks (design, bench, coverage, mutants) give these figures on the
frozen RTL, with the mutant draw unchanged.

========================  ===================  ===================
Figure                    Before               After
========================  ===================  ===================
top, all mutants          27 of 30             29 of 30 (28 by the
                                               bench alone)
top, control mutants      17 of 20             19 of 20
slice, all mutants        27 of 30             30 of 30
slice, control mutants    16 of 20             20 of 20
top lines / branches      99.75% / 99.66%      100% / 100%
slice lines / branches    100% / 100%          100% / 100%
RTL simulation, top       15.4 s               17.9 s
RTL simulation, slice                          17.5 s
========================  ===================  ===================

The two remaining survivors at the top are the reset terms of the
allocator's group select (``sched_free_alloc.sv``, ``group_pick_valid``). The
term only delays the first refill after the slice reset by one cycle. The
slice reset lasts through the sweep, and a request reaches the allocator no
earlier than the third cycle after it, because ``req_ready`` is a register
that the reset clears and an accepted request enters the buffer one cycle
later. By then both designs have taken the same entry (group 0, entry 0).
Registers that copy the entry without a valid operation, such as the entry
pipeline's ``waiting_entry``, can still differ, but no output reads them.

Both survivors are proved equal to the original slice for 8 cycles from
reset (run record "Proofs on the two surviving top mutants"). The proof
compares every output of the slice and every memory pin that the memory
reads, from any start state that both copies share, with the slice's
``rst_n`` low for at least 2 cycles whenever it falls and with every other
input and all memory read data free. A second proof shows that the top
holds each slice's reset that long once its synchronized reset has been
seen. With a reset of one cycle the mutant is caught in cycle 4. No
unbounded proof was reached (abc pdr stopped after 25 minutes), so the two
survivors stay listed, proved to 8 cycles only.

Internal assertions
-------------------

Three immediate assertions in the slice's RTL check its own rules.

=======================  ===================================================
Module                   Fails when
=======================  ===================================================
``sched_input_buffer``   ``req_ready`` is high while two requests remain
                         after this cycle's pop
``sched_link_table``     an enqueue write and a dequeue read fall in one
                         cycle
``sched_payload_table``  an enqueue write and a dequeue read fall in one
                         cycle, which follows when ``deq_slot`` fails to
                         alternate
=======================  ===================================================

Each assertion is armed after four consecutive cycles of the slice's reset
and is paused while the reset is asserted. The arming is done by a process and
not by a register, because gate-level simulation starts every register and
initial value at random. The blocks are left out of synthesis by
``ifndef SYNTHESIS``. They run in every RTL run of the bench and in gate-level
simulation of the top, where the slices are simulated from their RTL. In the
slice's own gate-level runs the slice is a netlist and the assertions are
absent. Mutants are simulated without assertions, so the mutant score does not
depend on them. The link table's reads and writes come from one pipeline stage, which
issues only one of them, so its assertion guards that stage and not the slot
alternation.

``tb/sched_slice_checks.sv`` holds two checkers to be bound into the slice.
``sched_slice_checks`` sits on the ports of ``sched_slice`` and checks that
``deq_slot`` alternates in every cycle outside reset, in the RTL and in the
netlist alike. ``sched_hold_checks`` sits in ``sched_enqueue_hold`` and checks
that the enqueue is held exactly when an enqueue request meets the queue whose
last entry the dequeue of the previous cycle took, as the first stage of the
entry pipeline shows it. The slice netlist has no hold module, and the
simulator then skips that bind. Sign-off counts a bind as reaching inside the
design, so the file is not among the bench's files. Both configurations of
the slice (``sched_slice`` and ``sched_slice_eco``) run it as an extra bench
with the directed run and the first random run, which counts for coverage
and mutants but not at a release. After the late change the hold module is
gone, and only the check of ``deq_slot`` remains.

Each check was seen to fail on a bad input, in copies of the RTL: a
one-cycle glitch of ``deq_slot`` after a dequeue fires the payload table's
assertion before the bench fails, a ready that ignores the pending requests
fires the input buffer's, a forced write beside a read fires the link
table's, and a hold forced off or applied to any queue fires the hold
checker in the directed and random runs.

Late change
-----------

The late change is tested by the patched testbench on the patched RTL
(``make eco-test``, ``runs/eco_test.rst``). Its directed run sends a request
4 and then 3 cycles after the pull that takes the last entry of its queue, in
every slice, and a second pull must be granted it 4 cycles after the request
(Interface, "After the late change"). The run fails on the frozen RTL (``make
eco-test-frozen``). Sign-off runs the patched testbench at both patched
configurations, ``sched_slice_eco`` and ``sched_top_eco``. The patched burst run expects no held enqueue and no fall
of ready in the trials that find the hold in the frozen design. On the
patched RTL the function checks give 100% of lines and branches at the slice,
and 28 of 30 and 17 of 20 mutants at the top and 29 of 30 and 17 of 20 at the
slice with the testbench before the runs above were added.

Reset fix (release 1.1)
-----------------------

The power-up run (``+test=powerup``, ``runs/powerup_run.rst``) applies both
resets together and reads the state they leave, in 33 episodes. The first
starts from the simulation's own start state with both resets low from time
zero, ``rst_n`` released after 4 cycles of ``clk`` and ``mgmt_rst_n`` after
4 cycles of ``mgmt_clk``. The other 32 take the 16 request states pinned by
the power-up probe, each once with the core released first and once with
the management reset released first. A pinned state is reached through the
ports: a request with the pinned address, write data and write flag is
raised, and both resets fall in the management cycle before the edge that
sets the request flop. After each episode ``reg_ack`` must have stayed low
until a request. Registers 0x0001 to 0x0003 and 0x0010 to 0x001F and the
pinned worker and counter must read as the reference model gives them after
both resets, with the pending request dropped. The model's generator writes
the pinned states and these values to the case file ``powerup.mem``. A
moving sample of 4 workers and 4 counters must read as the scoreboard gives
them after a clean reset. The run is in the patched bench, so sign-off runs
it on the RTL and on the netlists, and in ``make eco-test``.

``make powerup-fails`` runs it on the RTL of release 1.0.1, where the core
takes a pinned write to the error injection register and the run fails.
``make powerup-backdoor`` repeats it with every worker entry (credits
included), every grant counter and the register file's registers compared
with their clean values by backdoor after each episode, on both RTLs, and
passes only when the patched RTL passes and release 1.0.1 fails.
``make reset-proofs`` proves the register port with its three reset
synchronizers from any start state (Design review, "Review of the reset
fix").

Spare pool and metal-only changes (release 1.3)
-----------------------------------------------

The function of the design is that of release 1.2, and every bench run
above applies unchanged. The spare pool and the metal-only changes are
checked on the layouts:

* ``make spare-reach`` measures, on the final DEF of each level, the
  distance from every register to the nearest spare of each kind, and fails
  past 25 um or where a kind has no spare. ``make spare-reach-fails`` runs it
  on the placed slice with all but the first island removed, where it must
  fail.
* Sign-off's ``[frozen]`` table of each patched level keeps ports, pins, pin
  order, outline, base layers (every cell in its place, fill included) and
  the clock tree, and holds the wires and vias of the routing layers above
  M4. Its equiv and rtl checks and the project's equivalence proofs (``make
  eco-equivalence``, ``make eco-top-equivalence``) prove each patched netlist
  equal to the patched RTL, the top's proof on a copy in which the used spare
  flops carry their registers' names.
* Scan shift (``make eco-scan``, ``make eco-top-scan``) runs a pattern
  through every chain of each patched netlist, with the used spare flops in
  their chains.
* ``make handoff`` lists the masks that each change alters, by XOR of its
  GDS against its base's. ``make mask-diff-fails`` streams the placed slice
  and a copy with one cell moved, and the list must name base layers and
  fail as a metal-only change.

Known weaknesses
----------------

* The order rules are checked online only for requests that enter an idle
  port. Bursts get the exactly-once and order-in-queue checks and the model's
  expected outcomes.
* The management clock runs at 10 ns with four phases and at 10.3 ns. A core
  reset is swept across every core cycle of a crossing only for the error
  injection register, which answers during the sweep. Crossings of worker
  entries, which wait for the sweep, are cut at every fourth core cycle over
  the two runs, because each cut costs a sweep of 2,048 cycles.
* The power-up run reads only a sample of the worker table and the
  counters through the register port, since a full read takes about 450,000
  cycles an episode. The full compare by backdoor runs on the RTL in the
  project's simulator only, and not in sign-off's bench. The resets fall
  only in one management cycle, with one management period and phase. The
  order in which the core leaves reset before the management reset has been
  applied stays excluded at power-up and is not run (Interface, "Resets").
  The frozen design of release 1.0.1 is tested only with the power-up order
  that its rule allows.
* The high words of the grant counters, their wrap at 2^64 and the capture of
  another counter's high word are read only in the counters run of the extra
  bench, which does not count at a release.
* The 16-bit error counters of the slices are not taken to saturation. Each
  count needs an injection of its own, a register write of about 100 core
  cycles, and the counters are flip-flops, which a backdoor cannot reach in
  the flattened netlists of the mutant check. The worker-table parity count,
  whose saturation is built the same way, is saturated in the counters run.
* The clear that follows a link parity error is tested at key 0 and at one
  more key of every service row of every slice, 256 of the 2,048 queues,
  since every queue would need an injection write of its own.
* With errors injected, the order rules are not judged in a slice while one
  of its drops is open, and the error counters are only bounded by the
  injections, because a corrupted word is not read when the next operation on
  its queue takes the queue's state from the pipeline. The workload run
  injects no errors.
* The slice's internal assertions are absent from its own gate-level runs,
  where the slice is a netlist, and the bound checkers run only in the extra
  bench, which does not count at a release.
* A response due in the first three cycles of a core reset is required to
  leave only for the lone grant of the resets run, which is due in the third.
  Under traffic the scoreboard drops the open pulls at the end of the third
  cycle without requiring their responses, so a design that lost responses
  due in the first two cycles would pass.
* Verilator gives a process started by ``fork ... join_none`` its own copy
  of an automatic variable that the process only reads, where the language
  shares it. The register polling of the grant_rate run stopped on such a
  flag, so in Verilator it went on to the end of the run, which counted
  21,311 cycles there and 15,815 in the project's simulator. The flag is now
  a module variable, the run fails if more than the read in flight ends
  after the stop, and every run counts the same cycles in both simulators.
  The other forked loops of the bench stop on module variables and have no
  such check.
* The two surviving top mutants are proved equal to the original slice only
  for 8 cycles from reset, with the clock gates taken as enables. That a
  longer or later reset adds nothing rests on an argument from the RTL.
* A core reset between the core's acknowledge and the fall of ``reg_req``
  makes the core repeat the access after the sweep. Every register access is
  idempotent, so the repeat leaves the same state.
* The spare cells are covered by no bench. An unused spare gate has no
  output net, and an unused spare flop loads the tie net and shifts in its
  chain, which scan shift covers. A used spare is covered as the logic that
  it holds.
* Removed cells whose inputs come from nets with wires above M4 keep those
  inputs, so they load those nets and may toggle; each spare map lists them.
  No check judges their power.
* No spare flop is clocked by ``mgmt_clk`` in the 800 MHz grade, so a
  change that needs a register of the management domain could not be made
  on its pool alone. The 900 MHz grade has one such spare flop; the ECO
  flow's spare mapping does not yet check a spare flop's clock.
* In the 900 MHz grade's build g6 the scan restitch rewired a buffer that
  also fed logic (``runs/speed_grade_900.rst``). Sign-off's equiv and
  gate-level simulation found it; the project's own proof
  (``make final-equivalence``) was not run on that netlist before the fix
  rebuilt it, so whether it would have found the change is not shown.
* The path classes (``scripts/path_classes.py``) sort paths by the
  project's own rules (a skew of 20 ps, wires over 25% of the data path);
  they guide the closure and judge nothing.
* The changed-mask list compares flattened polygons by layer. It does not
  judge whether a change could be made with fewer masks.

