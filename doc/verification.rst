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
apart (Design review, R4-3). Ready again from the 2,052nd (pulls) and
2,054th (requests) cycle after the rise of ``rst_n``, and ``reg_ack`` low
after the third management edge of a management reset, are checked at their
exact end, and each was seen to fail in both simulators with its bound one
cycle tighter. The acceptance windows at the fall of ``rst_n`` are checked
at their exact end in every run: the bench fails a pull accepted, or
``pull_ready`` high, from the third cycle of a core reset, and a request
accepted, or ``reqN_ready`` high, from the fifth (``PULL_ACCEPT`` and
``REQUEST_ACCEPT`` in the testbench package). The resets run's reset entry
test (also ``+test=reset_entry``) holds valid high on ``pull_`` and every
request port through resets of 4 and 11 cycles, each in both phases of the
dispatch slot, and checks both readies in every cycle until the sweep ends.
``make reset-entry-fails`` runs it on two copies of the RTL, one whose
``pull_ready`` ignores the synchronized reset and one whose request ready
ignores the slice's incoming reset, and each must fail for its port.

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
``+test=burst``            with ``+start=mgmt_first``: enqueues that meet the
                           dequeue of their queue's last entry in every
                           service row and at every key of every slice, with
                           no delay and no fall of ready, one deep queue of
                           each slice enqueued and dequeued at the full rate,
                           all 512 entries of every slice filled and drained
``+test=resets``           with ``+start=together``: each reset alone in
                           mid-traffic, both together at the minimum length, a
                           management reset in each cycle of a register
                           crossing at four phases a quarter core period apart,
                           a core reset in each core cycle of a crossing and at
                           every eighth cycle of a worker-table crossing, a
                           management reset of a worker write in its slot
                           after the sweep at eight offsets one core cycle
                           apart, a lone grant due in the third and then in
                           the fourth cycle of a core reset, and the reset
                           entry test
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
                           an enqueue behind the last dequeue of its queue
                           (``late_change.mem``), summary age at every
                           offset, rotation among slices of equal key, the
                           exact order of ties, every service row and every
                           queue, and the capped counts
                           of every service row of every slice
                           (``counts.mem``)
``+test=random``           with ``+seed=1``: random traffic with register
                           writes; with ``+seed=2 +errors``: the same, whose
                           last five rounds run at full traffic with single and
                           double bucket-table flips and link parity errors
                           injected into random slices
=========================  ======================================================

Enqueue behind the last dequeue. With one request waiting in a queue, a pull
takes it and four requests follow at offsets of one to four cycles, the first
two to the same queue or, for a control, to a queue whose number differs in
one bit (each bit in turn). The last of the four transfers must come in the
same cycle as in the control at every offset, so no enqueue is delayed, and
a request three cycles behind the first must transfer no later than in the
control, so ready does not fall. With two or three requests waiting, the
transfers must match the control as well. The directed run sends a request
4 and then 3 cycles after the pull that takes the last entry of its queue,
in every slice, and a second pull must be granted it 4 cycles after the
request (Interface, "Cases that meet on one resource").

Ties. The tie test (in the directed run, and alone as ``+test=tie_order``)
sets the pick pointer with a pick of another service from a chosen slice,
then pulls back to back in consecutive dispatch slots and compares the slice
of every grant with the tie rule of Interface, "Pull dispatch". Its four
trials are a tie of slices 0 and 1 (expected 0101010101010101), of slices 0,
2 and 3 with unequal counts, of slices 1, 2 and 3 across the wrap from 3 to
0, and of slices 1 and 2 with picks of another service from slice 3 in
between. ``make tie-order-fails`` runs it on a copy of the RTL whose pick
compares the distances from the pointer as signed numbers, which must fail
with the grants 0000000011111111.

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
has not shown in the counters. The last round injects each kind of error
that no earlier round has injected, and requires each kind to have been
counted. A repeated pick can take a request transferred after its pull, so
for a late response the scoreboard requires only that the request was
transferred at least 8 cycles before the grant, since the slice's dequeue
lies 6 cycles before it (a bound 30 cycles before the grant was seen to
fail on a repeat of the random run with errors).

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
function checks of the whole runs of the 800 MHz configurations (runs 72 and
73) give these figures.

========================  ==========================  ==========================
Figure                    Top                         Slice
========================  ==========================  ==========================
all mutants               29 of 30 (28 by the bench   29 of 30 (29 by the bench
                          alone)                      alone)
control mutants           19 of 20                    20 of 20
lines                     828 of 830 (99.8%)          413 of 413
branches                  305 of 306 (99.7%)          139 of 139
========================  ==========================  ==========================

The two lines that the top's bench does not reach are the core side's
return from the waiting state when the synchronized request falls
(``sched_reg_port``, the branch of ``CORE_WAIT`` on ``~request_sync``). A
management reset must cut the request while the core waits for a dispatch
slot, which the crossing runs do not hit now that a core reset no longer
clears the request's synchronizer.

The slice's survivor (mutant 22) removes the operation's term from the
clock gate of count row 30, so that an enqueue into an empty queue of
service 30 marks the queue nonempty a cycle late, when the pipeline's
correction arrives. Only a dequeue command in the very next slot sees the
difference, which the top never sends without an error. The slice miter of
``make mutant-proofs`` separates it from the original slice at step 6 with
that sequence, which the slice port bench now runs for every queue. ``make
slice-ports`` catches it (`Slice ports`_), but it is a project check and
not a sign-off bench, so sign-off's figure stays at 29 of 30.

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
reset (run record "Proofs on the two surviving top mutants"), and the
proofs pass again on the RTL of release 1.5. The proof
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
depend on them. The link table's reads and writes come from one pipeline
stage, which issues only one of them, so its assertion guards that stage and
not the slot alternation.

``tb/sched_slice_checks.sv`` holds a checker, ``sched_slice_checks``, bound
onto the ports of ``sched_slice``. It checks that ``deq_slot`` alternates in
every cycle outside reset, in the RTL and in the netlist alike. Sign-off
counts a bind as reaching inside the design, so the file is not among the
bench's files. Both configurations of the slice (``sched_slice`` and
``sched_slice_900``) run it as an extra bench with the directed run and the
first random run, which counts for coverage and mutants but not at a
release.

Each check was seen to fail on a bad input, in copies of the RTL: a
one-cycle glitch of ``deq_slot`` after a dequeue fires the payload table's
assertion before the bench fails, a ready that ignores the pending requests
fires the input buffer's, and a forced write beside a read fires the link
table's.

Slice ports
-----------

``make slice-ports`` drives one slice alone at its ports
(``tb/sched_slice_ports_tb.sv``). For every service and key, and for both
phases of ``deq_slot`` at the transfer, one request enters the empty slice
and a dequeue command for its queue follows at one offset from 2 cycles
before to 7 cycles after the transfer, one trial each (5,120 trials). A
command before the first dequeue slot after the transfer must miss, and
every later one must find the request with its tag and priority, exactly
once (Interface, "Slice ports"). The top sends no dequeue command that soon
after an enqueue into an empty queue unless an error has dropped the queue,
so the top's testbench does not reach this case. ``make slice-ports-fails``
runs the bench on a copy of the RTL whose count row 30 does not open its
clock gate for an operation, the slice's survivor of sign-off's mutant draw
(below), and must see failures for service 30 alone.

Power-up run
------------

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
them after a clean reset. Sign-off runs it on the RTL and on the netlists
of both top configurations (``sched_top`` and ``sched_top_900``).

``make powerup-backdoor`` repeats the run with every worker entry (credits
included), every grant counter and the register file's registers compared
with their clean values by backdoor after each episode, and passes only when
2,331 items have been compared after each of the 33 episodes. Its bad input,
the RTL of release 1.0.1, on which the run fails in the backdoor on register
0x0002, and ``make powerup-fails`` belong to the ECO scripts and run at
commit a53a6b3.

The power-up acknowledge run (``+test=powerup_ack``) keeps ``rst_n`` high
from time zero, so the core runs from its start state, and applies the
management reset alone for its minimum of 4 ``mgmt_clk`` cycles. A read of
the identification register is raised in the first ``mgmt_clk`` cycle after
that reset, and ``rst_n`` falls between two cycles and one cycle of ``clk``
before the third ``mgmt_clk`` edge after the reset, the first at which the
port can take the request; it stays low for 22 cycles. The request is then
pending in the core reset: ``reg_ack`` must stay low until ``rst_n`` rises,
and the read must be answered after the reset with 0x52530001. ``make
powerup-ack-fails`` runs it on the RTL from a start state whose core side is
idle with ``core_ack`` high, set by instance name
(``tb/sched_powerup_ack_state.sv``), and from 24 random two-state
start states of ``sched_top``. It must pass on the RTL in every run, and
fail on the register port of release 1.5
(``tests/formal/sched_reg_port_stale_ack.sv``) from the set start state,
where that port raises ``reg_ack`` during the core reset with the start
state's read data, and from at least one of the random ones (3 of the 24).

``make reset-proofs`` proves the register port with its three reset
synchronizers from any start state (Design review, "Review of the reset
fix"), and proves with an abstract dispatcher and register file that an
acknowledged read keeps its data from the acknowledge until the request
falls, and that the access is not made again, across a core reset at any
cycle around the acknowledge. It also proves, from any start state and with
``rst_n`` free from the start, that once a management reset has been
applied every rise of ``reg_ack`` follows a rise of ``core_ack`` made while
the request flop was set, since that flop last rose (``fresh_answer``, at
clock ratios of 4 and 1). For that proof an access that the start state
holds in flight ends within 12 cycles, as the dispatcher's pipeline of
registers does from any start state; covers reach an answer to a request
taken during a core reset, also where the management reset acted before
the first core reset. Its bad inputs, which must fail on the assertion
named for each, are the harness without the lead of ``mgmt_rst_n``, the
port of release 1.0.1, the port whose core reset cleared an acknowledged
access and the request synchronizer
(``tests/formal/sched_reg_port_ack_reset.sv``, which fails on
``read_hold`` and ``access_once``), and the port of release 1.5, which fails
on ``fresh_answer``.

Spare pool
----------

``make spare-reach`` measures, on the final DEF of each level, the distance
from every register to the nearest spare of each kind, and fails past 25 um
or where a kind has no spare. ``make spare-reach-fails`` runs it on the
placed slice with all but the first island removed, where it must fail. The
checks of the metal-only changes themselves (sign-off's ``[frozen]`` table
of the ECO configurations, ``make eco-equivalence``, ``make
eco-top-equivalence``, ``make eco-scan``, ``make eco-top-scan``, and the
changed-mask list with its own check ``make mask-diff-fails``) serve the ECO
scripts, which run at commit a53a6b3.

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
  cycles an episode. The full compare by backdoor belongs to ``make
  powerup-backdoor``, which is not a sign-off run. The resets fall
  only in one management cycle, with one management period and phase. The
  order in which the core leaves reset before the management reset has been
  applied stays excluded at power-up and is not run (Interface, "Resets").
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
  where the slice is a netlist, and the bound checker runs only in the extra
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
  leaves the access acknowledged (Interface, "Resets"). That the read data
  hold and the access is made once is proved on the register port alone,
  with the dispatcher and register file abstracted (one access step within
  12 cycles of the start, no sweep, slot parity or retry), metastability
  left out and both resets acted before the window. No bench run reads the
  data of an access across a core reset at the ports.
* The power-up acknowledge run is a check of the project on the RTL alone.
  It sets its start state by instance name, which sign-off's bench may not
  do, and sign-off's bench already has its twelve runs, so the run is not
  made on the netlists. The proof of ``fresh_answer`` stands on the register
  port's RTL with the dispatcher and register file abstracted, and leaves
  metastability out.
* The tie test checks the order of grants with no misses and responses in
  order. The pointer's value after a core reset and its move on a repeated
  pick are not tested.
* The reset entry test finds a request ready that falls a cycle late only
  with the dispatch slot in the third cycle of the reset. With the slot in
  the second cycle the old design's ``reqN_ready`` is already low in the
  fifth.
* The spare cells are covered by no bench. An unused spare gate has no
  output net, and an unused spare flop loads the tie net and shifts in its
  chain, which scan shift covers.
* No spare flop is clocked by ``mgmt_clk`` in the 800 MHz grade, so a
  change that needs a register of the management domain could not be made
  on its pool alone. The 900 MHz grade has one such spare flop. The spare
  mapping takes only a spare flop of a new register's own clock port and
  gates, and ``make spare-clock`` shows that it stops for ``mgmt_clk`` in the
  800 MHz grade.
* In the 900 MHz grade's build g6 the scan restitch rewired a buffer that
  also fed logic (``runs/speed_grade_900.rst``). Sign-off's equiv and
  gate-level simulation found it; the project's own proof
  (``make final-equivalence``) was not run on that netlist before the fix
  rebuilt it, so whether it would have found the change is not shown.
* The path classes (``scripts/path_classes.py``) sort paths by the
  project's own rules (a skew of 20 ps, wires over 25% of the data path);
  they guide the closure and judge nothing.

