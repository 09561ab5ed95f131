Plan
====

The RPC request scheduler holds requests from the four ingress pipes of a
32-port switch and hands them to workers that pull for work. It is built in
ASAP7 for 800 MHz at the slow corner (SS, 0.63 V, 100 C), and from the same
RTL as a 900 MHz grade (`900 MHz grade`_). Four identical scheduling slices,
one for each pipe, keep the requests in linked lists. The top holds the pull dispatcher, the worker table, the grant counters, the
register port and the reset logic. The ports, fields, registers and
port-level rules are given in Interface and are not repeated here.

===============  ============================================================
Level            Contents
===============  ============================================================
``sched_slice``  hardened partition, placed four times as ``u_slice0`` to
                 ``u_slice3``
``sched_top``    the four slices, dispatcher, worker table, grant counters,
                 register port, reset synchronizers and clearing sweep
===============  ============================================================

Slice
-----

Queues and keys
~~~~~~~~~~~~~~~

A slice holds up to 512 requests. Each request sits in the linked list of its
queue, and a queue is one service, priority and size bucket. The specification
plans 8 size buckets and accepts 4 to 8. The design uses 4
(``SIZE_BUCKETS`` = 4), for the reason given under `Bucket table`_, so a slice
has 32 x 4 x 4 = 512 queues. Within a service the 16 queues are ordered by
their key, the priority times four plus the bucket, and the lowest nonempty key
is served first. The bucket edges and the key are defined in Interface,
"Request descriptor".

=================  ========================  ==================================
Storage            Implementation            Contents
=================  ========================  ==================================
payload            2 x fakeram_256x128       512 descriptors, bank chosen by
                                             bit 0 of the entry number
link               2 x fakeram7_256x32       next pointer (9 bits) and parity
                                             for each entry, banked as the
                                             payload
bucket table       4 x fakeram7_256x34       one live word for each queue:
                                             head (9), tail (9), count minus
                                             one (9) and SECDED check bits (7)
capped counts      flops, 3 bits per queue   the queue's count, capped at 4
bank locator       flops, 2 bits per queue   the bank that holds the queue's
                                             live word
free map           flops, 512 bits           free entries, with the next free
                                             entry prefetched
input buffer       flops                     two requests at the west edge
=================  ========================  ==================================

Enqueue and dequeue slots
~~~~~~~~~~~~~~~~~~~~~~~~~

A slice alternates enqueue cycles and dequeue cycles, following the
``deq_slot`` signal that the top drives. It accepts one request every two
cycles (400 M/s) and serves one dequeue command every two cycles, for any mix of
services, priorities and sizes. Each operation sees the result of the one
before it.

An enqueue takes the prefetched free entry and writes the descriptor into the
payload. When the queue is not empty, the new entry is written into the link
word of the old tail. The queue's bucket-table word and capped count are then
updated.

A dequeue command names a service and the key that the top expects. In one
cycle the slice selects the service's row of 16 capped counts, selects the
queue of the expected key and updates its count, so that the next dequeue slot
already sees the result. On a hit it reads the queue's bucket-table word,
returns the head's descriptor, reads the head's link word for the new head and
frees the entry. The slice never takes a better queue than the one named,
because a request that entered in the last few cycles is not yet known to the
top. When the named queue is empty the command gets a miss. The capped count
tells in the find-first cycle whether the dequeue takes the queue's last entry,
so the queue's nonempty state is cleared in time for the next dequeue slot.

Bucket table
~~~~~~~~~~~~

Each enqueue and dequeue reads its queue's word and writes it back, so
the table must serve one read and up to two writes in each cycle. Four
single-port banks that hold each queue once cannot do that. Traffic confined to
one bank (one priority, one size class, services that share a bank) would need
two accesses per cycle there and would halve the enqueue rate.

With four size buckets there are 512 queues for 1,024 words. Queue q owns
address q[8:1] in all four banks, so two queues (q and its partner, q with bit
0 inverted) share each address. A read uses the bank that the locator names.
The updated word is written at the same address into a bank that no read uses
in that cycle and that does not hold the partner's live word, and the locator
takes the new bank. One bank is busy with the read and one holds the partner's
word, so a free bank is always left. Reads and writes keep a fixed distance in
the pipeline for both kinds of operation, and each bank therefore sees at most
one access in a cycle for any traffic.

A bypass beside the four macros forwards words that are still in flight to
later operations on the same queue. This includes words whose new head becomes
known only from the link read.

Head, tail and count minus one make 27 data bits, which a distance-4 code
covers with 7 check bits. The count is stored minus one because the capped
count already marks an empty queue.

Capped counts and summaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each service, the top needs the keys of the slice's three best requests,
where a queue of n requests counts n times. The slice computes them from the
service's row of capped counts. When the best queue empties, the next queue's
count is needed at once, and the bucket table has no free read to fetch it, so
the counts are kept in flops.

Each count holds the queue's count capped at 4. An enqueue increments it
(saturating at 4) and a dequeue decrements it. A dequeue from 4 leaves 3, which
still means three or more and gives the correct summary. One cycle later the
count is corrected to the true count, capped at 4, from the bucket-table word.
An enqueue to the same queue in that cycle is merged into the correction. The
summary is therefore exact at each update.

The slice sends one summary update for each enqueue and for each dequeue
command, at most one in a cycle. The update that answers a dequeue command is
marked as a retire and already reflects the dequeue. Its timing against the
top's picks is given in Interface, "Slice ports".

Input buffer and allocator
~~~~~~~~~~~~~~~~~~~~~~~~~~

The request ready loop is two flops deep, because ``req_ready`` leaves a flop
and the pipe samples it into another. Ready therefore falls one transfer late.
A two-entry input buffer at the west edge absorbs the request already in
flight. Ready counts a transfer in its own cycle as accepted. It falls for one
cycle whenever that request would fill the buffer, which paces a port to one
request every two cycles, and one request ahead of a full allocator, counting
the requests in the buffer.

The allocator keeps a 512-bit free map and prefetches the next free entry, so
that one allocation and one free can be served every two cycles. Its count of
entries in use goes to the top as the slice occupancy.

Enqueue behind the last dequeue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An enqueue can reach a queue whose last entry the dequeue of the previous
cycle took. A dequeue writes its capped count in its own cycle, so the
enqueue already finds the queue empty. It takes the path of any enqueue to an
empty queue: no bucket-table read and no link write, and the new word has the
new entry as head and tail. The entry pipeline sees the dequeue's word in
flight as empty and gives the same result.

A pull transferred in cycle 0 reaches the slice's find-first in cycle 4
(`Pull-to-grant pipeline`_). A request enters in the first enqueue cycle
after its transfer, so the requests that meet the dequeue in its slot are
those transferred in cycles 3 and 4. Such a request is visible to pulls
transferred 4 cycles after it, as early as a request that meets no dequeue
of its queue (Interface, "Cases that meet on one resource").

Errors
~~~~~~

Link parity errors and corrected and uncorrectable bucket-table errors are
reported to the top, which counts them. What happens to the queue is given in
Interface, "Errors".

Top
---

Dispatcher
~~~~~~~~~~

The dispatcher takes one pull every two cycles, in the dispatch slots. It
reads the worker's entry from the worker table (fakeram7_2048x39), adds the
credit that the pull returns and checks parity, enable and credit in the order
that Interface, "Grant" gives. When the worker can be served, it picks a slice
for the worker's service from the four slices' summaries. The lowest key
wins. Of the slices that tie, the first counting up from the slice after that
of the last pick wins. One two-bit pointer serves every service. Each pick,
a repeated one included, sets it to the slice after its own, and the core
reset clears it. The comparison takes each slice's distance from the pointer
modulo 4, so that the search wraps from slice 3 to slice 0.

The top's copy of a summary lags the slice by several cycles, so the top keeps
the service and key of each of its picks in flight to each slice. The
candidate of a slice is the best of its three reported keys that no pick in
flight has claimed, where each claim takes the first place of its own key
that an older claim has not taken. A slice whose reported keys are all claimed
is passed over. Counting the picks in flight is not enough, because a request
that arrives after a pick with a better key moves the claimed request to a
later place. A pick is retired when the slice's retire update for it reaches
the summary table, six cycles after the pick. Picks are two cycles apart, so at
most two are in flight when the next one is made, and three keys per service
are enough.

The dequeue command carries the expected key. The slice takes the head of the
queue of that key, and answers a miss when it is empty. With exact summaries a
miss happens only after an error has dropped a queue. A missed pick is repeated
in a later slot with the credit that it reserved.

Worker table
~~~~~~~~~~~~

The worker table is updated by one in-order read-modify-write pipeline. Its
single port reads in the cycle after the slot and writes three cycles later,
and each operation takes the entry of the one before it by forwarding. A pull
reserves one credit at the pick. A repeated pick that finds nothing ends the
pull with an empty response and returns the credit in the same write.

Register reads and writes of worker entries each take a dispatch slot and
travel down the same pipeline, so a pull does not write back a stale entry over
a register write. A configuration write changes enable, service and user field
and keeps the live credit. The credit is written at a separate register
address.

Grant counters
~~~~~~~~~~~~~~

The grant counters (fakeram_256x64) hold 256 counters of 64 bits. Each
response is counted once, grants by priority and service and empty responses by
reason and service (Interface, "Register port"). A response reads its counter
and writes it back incremented.

At full rate the worker table and the counters are busy in each cycle. A
register access therefore takes a whole dispatch slot, and the dispatcher
offers no pull in that slot.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``mgmt_clk``. The write flag, address and write data are captured in
``mgmt_clk`` registers when a request starts and held while it is up. The
request crosses to ``clk`` through a two-flop synchronizer, and the acknowledge
crosses back the same way. Address, write data and read data cross as
qualified data, stable while the synchronized signal that qualifies them is
high.

The capture registers are kept out of the management reset. After a
management reset a new request waits until the core side has returned to idle.
The core therefore does not see address or data change under a request that it
is still serving.

The core reset does not clear the request's synchronizer, and it leaves the
core side in its acknowledge state until the synchronized request falls. An
acknowledged access is therefore made once, and the read data that the
management side captured with the acknowledge stay as they are. In every
other state the core reset returns the core side to idle, and a request that
is still up is taken again once the reset has ended.

The core side's acknowledge flop ``core_ack`` is written at every edge of
``clk``, and from the first edge on it is high exactly in the acknowledge
state, whatever the start state. A request taken after a
management reset alone, while the core has not yet been reset, is therefore
answered only after an access made for it, and not with read data of the
start state.

When both resets are applied together, the core can leave reset before the
management reset has cleared the request flop, whose start state no reset
defines (Design review, R4-4). A third reset synchronizer,
``u_mgmt_reset_core``, therefore samples ``mgmt_rst_n`` on ``clk``, and the
core side's flop ``mgmt_wait`` takes its output in every cycle of a core
reset. After the core reset, ``mgmt_wait`` is cleared once the synchronized
management reset and the synchronized request are both low, and while it is
set the core side takes no request. The flop can only be set during a core
reset, so a management reset alone changes nothing on the core side. The
crossing of ``mgmt_rst_n`` into ``clk`` is a raw reset into a two-flop
synchronizer and has its own entry in the top's sign-off configuration.

With a requester that answers each edge of ``reg_ack`` in one ``mgmt_clk``
cycle, a round trip takes 11.5 ``mgmt_clk`` cycles at 800 MHz and 11.0 in
the 900 MHz grade. The core takes about 16 cycles of ``clk`` from the rise of
the request to its acknowledge: the synchronizer, the wait for a dispatch
slot, and 12 cycles from the slot to the acknowledge. It clears the
acknowledge about three cycles of ``clk`` after the request falls. Each edge
of the acknowledge crosses to ``mgmt_clk`` through two flops and sets or clears
``reg_ack`` a cycle later, and the requester takes a cycle to answer each
edge. Back-to-back reads therefore take one dispatch slot in about 46 at
800 MHz (115 ns in slots of 2.5 ns) and in about 49 in the 900 MHz grade,
and grants fall to about 391 and 441 M/s while software polls. Interface,
"Pull dispatch" gives one access in about 28 slots as a bound that holds for
any requester.

Reset and clearing sweep
~~~~~~~~~~~~~~~~~~~~~~~~

Each reset passes through a two-flop synchronizer in the domain of its clock,
and all registers reset synchronously because the ASAP7 scan flops have no
asynchronous reset. The top holds the slices in reset until its clearing sweep
ends. After a core reset the top writes one worker entry and, during the first
256 cycles, one grant counter in each cycle, which takes 2,048 cycles
(2.56 us). Ready stays low during the sweep, and a pending register access
to a worker entry or a grant counter waits for it to end.

Each ready output is low in every cycle in which the logic behind it is held
in reset. ``pull_ready`` is the dispatcher's ready register ANDed with the
inverted synchronized reset. The register itself cannot fall a cycle
earlier, because the reset's first synchronizer stage may feed nothing but
the second. The slice's ready register falls with the slice's incoming
``rst_n``, a cycle before the slice's reset register. Minimum lengths and the
acceptance windows are given in Interface, "Resets". ``mgmt_rst_n`` also has
a synchronizer on ``clk``, for the register port (`Register port`_).

Pull-to-grant pipeline
----------------------

Cycles count from the cycle in which the pull is transferred. Each row names
the work done in that cycle, ahead of the clock edge that ends it.

=====  ======  ==============================================================
Cycle  Level   Stage
=====  ======  ==============================================================
0      top     pull transferred and captured in the east port flops
1      top     worker-table read
2      top     entry out, forwarding, summary select of the four slices,
               slice pick
3      top     dequeue command leaves the top's flops for the slice column
4      slice   row select, find-first, hit or miss, count update,
               bucket-table read
5      slice   head word through the bypass and SECDED, payload and link read
6      slice   payload out, response formed
7      slice   response registered at the slice's east edge
8      top     response crosses to the top and is captured
9      top     grant formed and registered at the east port
10     top     ``grant_valid`` high at the pin
=====  ======  ==============================================================

The specification allows 12 cycles, counted from the first cycle in which
``pull_valid`` is high. A pull that arrives while ``pull_ready`` is low waits
one cycle for the next dispatch slot, so the latency is 10 or 11 cycles and one
cycle is spare. The crossings in cycles 3 and 8 take a full cycle each, and no
further cycle is available for retiming across the die.

Timing budget
-------------

At the slow corner the cycle is 1,250 ps. Setup uncertainty takes 40 ps. A
scan flop's clock-to-output (about 65 ps) and setup (about 25 ps) take about
90 ps, and the 5% late derate on cells and nets takes about 55 ps of what is
left. About 1,065 ps remain for logic and wire between two flops.

The fakeram macros have only a typical view, so their delays and checks are
derated by 10%. The 218 ps read becomes 240 ps and the 50 ps setup becomes
55 ps. A path that starts at a macro output has about 900 ps for logic
(1,250 - 40 - 240 - 25 = 945 ps, less 5%), and a path that ends at a macro input
about 1,035 ps (1,250 - 40 - 65 - 55 = 1,090 ps, less 5%). These figures rest
on the typical-only macro models and are estimates. Placed timing must be
within 5% of the period (no worse than about -62 ps) before routing starts.

At the fast corner the macro inputs need 50 ps of hold, more than a flop's
clock-to-output there. The memories are therefore clocked no later than the
registers that feed them (`Clocks`_), so that the tree meets most of that
hold, and the paths out of the memories gain the same time. This rests on
the same typical-only models.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. A port
register must sit within 62.5 ps (5% of the period) of that mean, and any
offset comes out of the inside time below.

=========================  ========  ==============  ==============  ========
Interface                  Edge      Clock           Outside         Inside
=========================  ========  ==============  ==============  ========
request data and valid     west      ``clk``         600 ps          650 ps
request ready              west      ``clk``         560 ps          690 ps
pull                       east      ``clk``         812.5 ps (65%)  437.5 ps
grant and pull ready       east      ``clk``         812.5 ps (65%)  437.5 ps
register port              south     ``mgmt_clk``    4 ns            6 ns
resets                     south     its clock       50%             50%
scan, shift mode           south     all, at 10 ns   5 ns (50%)      5 ns
=========================  ========  ==============  ==============  ========

The specification rounds 65% of the period to 810 ps. The constraints use
65%, which is 812.5 ps. On the east edge a flop sits at each pin with no logic
before or after it. An input then has about 310 ps for its buffer and wire
(437.5 ps less 40 ps of uncertainty, 25 ps of setup and up to 62.5 ps of
offset), and an output about 270 ps (with 65 ps of clock-to-output in place of
the setup).

The request ports have no flop in the top. The pins go through buffers in the
top's west strip straight to the slice's input buffer and ready flop. The top
keeps 40 ps of each request path for these buffers and wires, so the slice's
west ports see 640 ps of input delay and 600 ps of output delay.

Hold repair
~~~~~~~~~~~

Hold is repaired at the fast corner after the clock tree and again on the
global routes, each time to a margin of 8 ps over the constraints, which
already hold 10 ps of uncertainty and the 5% derate. The margin covers what
hold lost from global routes to extracted wires on the development builds
(up to 3.6 ps) and the difference between the flow's final timing and
sign-off (-1.0 to +0.7 ps), with 3.4 ps in hand (``runs/hold_recovery.rst``).
Ends that meet the margin get no further padding. The repair would otherwise
pad them against coupling, which sign-off does not count.

Three structures keep the repair small:

* Shift paths share their clock edge. The chains are stitched a second time
  once the tree stands, leaf net by leaf net (`Scan`_), so that most shift
  paths meet hold on the flop's own clock-to-output.
* The input ports are held at the mean clock arrival (``-min 0``), and the
  flops at the pins need up to 45 ps more at the fast corner, the pull
  inputs about 60 ps (design review R4-1). Delay cells (HB4xp67) go on each
  port net that misses hold by the estimate plus 10 ps, one at a time and
  only while setup keeps 100 ps in hand for the next. One cell on a net
  serves every flop behind the port. The slice uses the RVT cell. The top
  uses the SLVT cell, which gives 1.7 ps of slow-corner delay for each ps at
  the fast corner, against 1.9 to 2.0 for RVT cells and buffers, since the
  pull inputs' setup is the top's tightest path. Delay cells are barred
  everywhere else.
* The memories are clocked early (`Clocks`_).

Slice and top
~~~~~~~~~~~~~

Each signal between a slice and the top has a flop at both ends. The slice
keeps 30% of the period (375 ps) on its side of each such path, and the top has
70% (875 ps) for the crossing. Each share counts from the mean clock arrival of
its level, after insertion, and the clock tree makes the two means equal. The
slice's east ports therefore carry 875 ps of input and output delay. The
longest crossing, between an outer slice and the dispatcher, is about 180 um of
wire. Flat timing of both levels checks the sum.

Floorplan
---------

Slice
~~~~~

The slice is sized from its macros and its synthesized cell area.

==================  =====  =============  ==========  =========================
Macro               Count  Size (um)      Area (um2)  Use
==================  =====  =============  ==========  =========================
fakeram_256x128     2      16.72 x 84     2,809       payload
fakeram7_256x32     2      8.36 x 42      702         link
fakeram7_256x34     4      8.93 x 42      1,500       bucket table
total               8                     5,011
==================  =====  =============  ==========  =========================

The plan first estimated about 2,600 scan flops and 2,500 um2 of cells, for
an outline of about 152 x 92 um. The RTL has 3,745 flops, because the capped
counts and the locator take 1,536 and 1,024 of them. The floorplan therefore
derives the width from the synthesized netlist, with each flop counted at the
area of its scan twin (2,874.8 um2 in all at RTL freeze), and a growth from
that area to the final layout with taps, the clock tree and repair cells in.
With hold repaired at its causes (`Hold repair`_) the final layout grew the
area by 13.2% (row 41 of the runs table), where releases up to 1.1 grew it
by 21.5% with about 2,600 hold cells and stood 177.66 um wide. The outline
takes a growth of 13%:

* core area (5,011.4 + 2,874.8 x 1.13) / 0.54 = 15,296 um2,
* core height 89.91 um (92 um less the margins, in whole rows), so the core
  is 170.15 um wide,
* die 172.31 x 92.07 um.

The floorplan computes the outline from each synthesized netlist in this
way, so the outline follows the RTL and the grade. Release 1.5's netlists
(2,890.1 um2 at 800 MHz and 2,946.5 um2 at 900 MHz with scan) give dies of
172.69 x 92.07 um and 173.99 x 92.07 um, and the final layouts reach 54.4%
and 54.2% (runs 72 and 74), spare pool included. Utilization counts standard cells, taps and macros over
the core, on the final layout with scan flops, taps, the tree, repair cells
and spares in. The placed design before the tree holds
about 53%, which the floorplan check in CI allows within 3 points.

The slice is as flat as its 84 um payload macros allow, because the four
slices stand in one column and the top must stay near 1.3:1. From west to east
it holds:

* a strip with the input buffer and the request port flops,
* the two payload macros back to back, the western one with its pins toward
  the input strip and the eastern one toward the central logic,
* the central logic (allocator, capped counts, find-first, summaries),
* the two link macros stacked in one column, pins facing the central logic,
* the four bucket-table macros in two stacked columns that face each other,
  with the bypass and locator logic between them,
* a strip with the ``deq_``, ``resp_``, ``sum_`` and ``stat_`` flops.

Across the 170.15 um of core the macros take 68 um. The rest holds four cell
strips, each at least 15 um wide because shorter rows beside a macro get no
taps. The central region takes the largest share, about 49 um between the
macros. The
slivers above and below the macro columns are kept free of cells.

The fakeram pins are on M4 along one edge, and the macros block M1 to M4 only,
so buses cross them on M5 and M6. Each macro's pin edge faces the logic that
drives it. The ``req_`` pins are on the west edge and all other pins on the
east edge, facing the top's east column. ``clk`` enters halfway up the east
edge, so that the slice's tree starts from its middle. Signals route on M1 to
M6.

Top
~~~

The slice column sets the top's outline. Four slices of 92.07 um, three plain
channels of 5.4 um (one strap pitch, within the specification's 12 um) and
two margins of 5.4 um make a core of 395.28 um, and a die of 397.44 um. At
1.3:1 the die is 397.44 / 1.3 = 305.75 um wide. Across the core lie a 17.28 um
strip of request port buffers on the west edge, the slice column (172.31 um
in the release that fixed the die, 172.69 and 173.99 um in release 1.5),
about 72 um of dispatcher logic, the 20.33 um worker table and a 21.6 um strip
of pull and grant port flops on the east edge. The channels carry no cells
and little wiring, since every slice pin faces the west strip or the east
column, so they are as narrow as one pitch of the top's M7 straps.
Releases up to 1.1 had channels of 10.8 um and a die of 318.17 x 413.64 um.

The slices stand north to south in the west column, ``u_slice0`` at the north.
The east column holds, from west to east, the dispatcher logic centred on the
height of the slice column, the worker-table macro (20.33 x 166.6 um) with its
pins facing west, and a strip of at least 15 um with the pull and grant port
flops along the east edge. The grant counters (16.72 x 42 um) sit beside the
worker table. The register port, its synchronizers and the reset synchronizers
sit at the south edge.

The top's macros take 3,387 um2 and 702 um2, 4,089 um2 in all. With the four
slices and its own cells the top fills about 58% of its 120,000 um2 core,
which is not a target. The east column is lightly filled
because the outline follows the slice column. The top routes signals on M1 to
M7.

Clocks
------

``clk`` has a period of 1.25 ns and ``mgmt_clk`` 10 ns, asynchronous to each
other. The two domains meet only in the register port. Each crossing and each
asynchronous input is bounded by a maximum delay of 1.25 ns. In shift mode both
clocks run at 10 ns.

The ``clk`` tree is rooted at the south edge. It is balanced across the four
slices' clock pins against the top's registers, using the insertion delay
that each slice's timing view gives, so that the registers of both levels see
one mean arrival. The slice's registers sit 192.9 ps behind its clock pin
on average at the slow corner (run 72 of the runs table). Port
registers sit within 62.5 ps of the mean arrival at each level. Sign-off of the
top counts only the top's registers, so flat timing of both levels, with
extracted parasitics, checks the sum. The ``mgmt_clk`` tree stays at the south
edge with the register port.

The memories come off the tree while it is built and are hung on it
afterwards, each on a buffer of its own beside its clock pin. In the slice
that buffer hangs one level above the leaf nearest to the memory, which
clocks the memories 22 ps before to 4 ps after the registers' mean at the
slow corner (run 72). At the top each memory's buffer is fed from
whichever of the 24 nearest tree nets brings it closest to 20 ps before the
registers' mean at the slow corner. An early memory clock meets most of the
memories' 50 ps input hold in the tree and gives that time to the paths
that start at the memories. The paths into the memories give that time up,
and have it to spare.

Clock gates are integrated clock-gating cells (ICGx2) behind a wrapper, with
their test enable on ``scan_en``. In the slice they gate the rows of capped
counts, the locator, the allocator groups and wide pipeline registers. In the
top they gate the summary rows and wide pipeline registers.

Scan
----

Scan is full. Flops are swapped for SDFHx1 scan flops after the floorplan, and
the chains are stitched by location after a first global placement. Once
the clock tree stands they are stitched again: the flops of each group of
chains in one clock domain are grouped by the leaf net at their clock pins,
each chain takes a band of leaf groups, and within a group the chain walks
to the nearest flop. Most shift paths then share their clock edge and meet
hold on the flop's own clock-to-output, so hold cells on shift paths fell
from about 1,100 to about 90 in the slice. SDFHx1 has only an inverted
output, so the chains invert. The stock ASAP7 configuration
bars the SDF and ICG cells, and the flow settings allow them.

Each chain holds one clock domain, so no lockup latch is needed. No chain ends
on a synchronizer's first stage. A slice has four chains of 916 to 950 flops. The top connects slice i's chain k to ``scan_in[4i+k]`` and
``scan_out[4i+k]``, and adds chains 16 to 18 for the top's ``clk`` registers and
chain 19 for its ``mgmt_clk`` registers (Interface, "Scan"). ``scan_en`` is
buffered as a tree. Chain lengths and inversions come from the layout's scan
report and are listed in the integration notes.

Power
-----

Slices route signals on M1 to M6 and bring their supply pins up on M6. The top
carries its power mesh on M8 and M9, which reaches each slice's M6 pins and the
top's macros through via stacks. The mesh is fed from a bump array with one
bump per rail every 50 um, each bump spread over its 16 um pad. On the
305 x 400 um outline that is about 6 x 8 bumps for each rail.

The specification's static IR limit of 3% per rail is shared between the
levels, because their drops add. A slice may drop 1% from its M6 pins, and the
top 2% from the bumps to the slice pins and the top's cells.

Macro power at 800 MHz uses the specification's estimates in place of the
typical-only fakeram models.

==================  =====  ==========  =======
Macro               Count  Each (mW)   Total
==================  =====  ==========  =======
fakeram_256x128     8      6           48 mW
fakeram7_256x32     8      3           24 mW
fakeram7_256x34     16     3           48 mW
fakeram7_2048x39    1      6           6 mW
fakeram_256x64      1      4           4 mW
total               34                 130 mW
==================  =====  ==========  =======

A slice carries 30 mW of macros on 0.014 mm2, or 2.1 W/mm2 before its logic.
Logic power comes from the workload run. The slice draws 51.9 mW in all
(run 72 of the runs table), about 3.3 W/mm2 on its 0.0159 mm2.

Vt plan
-------

LVT is the base for flops, the clock tree and most logic. RVT takes paths with
slack. SLVT is kept for paths that LVT cannot close and is limited to 25% of
the cells at each level. The constraints drive inputs with
``BUFx4_ASAP7_75t_L`` and load outputs with 5 fF.

Targets
-------

=========================  =======================  =================  ================================  ===============
Target                     Specification's limit    Plan               Checked by                        Result
=========================  =======================  =================  ================================  ===============
core clock at SS           800 MHz                  1.25 ns            sign-off timing: slack            met, see README
slice utilization          54%                      54%                sign-off layout: placement        54.4%
channels between slices    12 um or less            5.4 um             targets check                     5.4 um
SLVT cells                 at most 25% per level    LVT base           targets check                     0.8%, 6.6%
static IR drop             3% per rail              1% slice, 2% top   sign-off layout: ir               1.93% summed
pull-to-grant latency      12 cycles or fewer       10 or 11           ``bench_pull_to_grant_cycles``    11
enqueue rate per slice     400 M/s                  400 M/s            ``bench_enqueue_mps``             400.0 M/s
grant rate                 400 M/s                  400 M/s            ``bench_grant_mps``               400.0 M/s
=========================  =======================  =================  ================================  ===============

The results are those of release 1.5 at 800 MHz (runs 72 and 73 of the runs
table). The README gives both grades.

Planned size
~~~~~~~~~~~~

The specification estimates 21,000 cells for a slice and 11,000 for the
top's own logic, with eight size buckets per queue. The design has four
buckets, because with eight the 1,024 queues would own every bucket-table
word and no bank would be free for the updated word (`Bucket table`_). With
four buckets the per-queue flops (capped counts, bank locators and the
nonempty bitmap) and the summary logic above them are half as wide, and the
top's summary tables hold four slices of 16 keys per service. The planned
sizes are therefore the synthesized counts at RTL freeze (run 12 and run 14
of the runs table): 18,900 cells for the slice, which grow to about 21,900
instances with scan, the clock tree, repair cells, taps and the spare pool
in release 1.5 (21,500 in 1.3, 21,200 in 1.2, 23,600 before), and 8,000 for
the top's own logic, which grow to about 11,100 (the same in 1.3, 10,600 in
1.2, 13,600 before). Neither level is padded to
reach the estimate, and no function was removed to stay below it.

The locked cell limits are 42,000 for the slice and 22,000 for the top's cells
without the slices, twice the estimates of 21,000 and 11,000.

Spare cells
-----------

Both levels carry a pool of spare cells in their base layers, so that a fix
after the base masks costs only metal and via masks.
The pool stands in islands. Each island holds one cell of every kind below
and a tie-low cell of its own, whose net holds every input of the island's
unused spares and gives a constant 0 to a change.

================  ========================  ======  ================================================
Kind              Cell                      Each    Reason
================  ========================  ======  ================================================
inverter          ``INVx1_ASAP7_75t_R``     2       the commonest gate of small fixes
NAND2, NOR2       ``NAND2x1``, ``NOR2x1``   1 each  general logic, AND and OR with inverters
AOI21, OAI21      ``AOI21x1``, ``OAI21x1``  1 each  and-or terms in one cell
XOR2              ``XOR2x1_ASAP7_75t_R``    1       compares and parity
AOI22             ``AOI22x1_ASAP7_75t_R``   1       the two-input multiplexer, with a spare inverter
buffer            ``BUFx2``, ``BUFx4``      1 each  two drive strengths, for repair
hold delay        ``HB4xp67_ASAP7_75t_R``   1       hold repair, the flow's own port hold cell
tie-high          ``TIEHIx1_ASAP7_75t_L``   1       a constant 1
scan flop         ``SDFHx1_ASAP7_75t_L``    1       the design's flop kind, smallest size
tie-low (island)  ``TIELOx1_ASAP7_75t_L``   1       ties of the island, and a constant 0
================  ========================  ======  ================================================

The kit has no two-input multiplexer, so AOI22 with an inverter serves as
one. Gates are RVT, which leak less than LVT, and the flop is LVT like every
register of the design. An island takes 1.545 um2.

The reach rule below needs 21 islands in the slice and 23 at the top in
the 800 MHz grade (23 and 21 in the 900 MHz grade, runs 72 to 75), so every
kind has at least 21 spares at each level (42 inverters). Made as
metal-only changes (`Metal-only changes`_), the late change and the reset fix
used none of the slice's spares and 17 of the top's (8 inverters, 4 NAND2,
2 AOI21 and 3 flops), well under half of any kind. The whole pool is kept for
later fixes.

Ties, clock and scan
~~~~~~~~~~~~~~~~~~~~

Spare gates have every input on their island's tie-low net and no output
net. A spare flop has its D on that net, its clock pin on the ``clk`` tree
and its scan pins in a chain. Each spare flop joins the chain behind the
nearest chained flop of ``clk`` when it is created, and the chains are
stitched again by leaf of the tree once the tree stands, with the spare
flops among the other flops. A used spare flop therefore leaves the tree and
the chain as built: its D takes the new logic, and the new register's loads
join its output net, which the chain link keeps. The cost is one sink a spare
flop on the tree and one scan path, whose hold the flow repairs with the
others. No spare flop stands on ``mgmt_clk``, since its 86 registers sit in
one corner of the top and the reach rule counts flops of either clock.

A new register takes only a spare flop whose clock comes from the same
clock port, traced through the tree's buffers, inverters and clock gates
from both ends: the new register's clock net in the change, and each spare's
clock pin on the base layout. A new register on ``mgmt_clk`` therefore takes
the 900 MHz grade's ``mgmt_clk`` spare flop, and stops the change at 800 MHz,
whose pool has none. A new register behind a clock gate finds no spare, since
the pool's flops hang on ungated trees, and a clock net that comes from no
clock port stops the change too. ``make spare-clock`` shows each case on the
top's final layout.

Placement
~~~~~~~~~

Islands are placed once the timing-driven placement and the legalization
have set the registers' places, and stay fixed from then on. Their centres
stand on a staggered grid whose points lie 22 um apart by Manhattan distance
(rows 22 um apart, points 44 um apart within a row, every other row offset
by 22 um), so that every place in the core is within 22 um of a point. Grid
points with no register within 22 um are left out. Where a macro or a slice
takes a grid point, islands go to the registers that are left out of reach,
each at the register that covers most of the others, until every register
lies within 22 um of an island's centre. That leaves 3 um of the 25 um reach
for the island's own width and for registers that move later. The island's
cells stand in two rows around its centre and are legalized with the rest;
an island that falls in a placement region joins it.

``make spare-reach`` measures the distance from every register to the
nearest spare of each kind on the final layout, and fails past 25 um.

Area and flow
~~~~~~~~~~~~~

Each level's pool takes about 1.0% (slice) and 1.7% (top) of its
standard-cell area, against a limit of 2% (Budgets, "Spare pool" gives the
figures of the sign-off runs). The spare gates and their tie nets are
``dont_touch`` from their creation, and the spare flops from the end of the
tree, before repair, so that no repair sizes, buffers or removes them.
``make cell-classes`` counts them as a class of their own, by kind, used and
unused.

Metal-only changes
~~~~~~~~~~~~~~~~~~

Up to release 1.4 the 800 MHz grade was built from the frozen RTL, with the
late change and the reset fix made on its routed layouts as ECOs, metal-only
from release 1.3. Both changes are now part of the RTL. The ECO scripts and
patches (``eco/``, ``flow/eco*.mk``, ``flow/eco/``) stay in the repository,
outside the build and CI, and run at commit a53a6b3. A later fix made on the
spare pool follows their steps, and adds, removes, moves or resizes no cell
and keeps the fill:

1. The changed RTL is synthesized onto the pool's kinds alone, with plain
   flops for the spare flops, and the netlist change is made on a scratch
   copy of the routed base, with the same cells allowed. The change's new
   cells, removed cells and rewired pins are read from its netlist against
   the base's. Scan, clock and flop output pins, the spares and the buffers
   on scan paths stay as built.
2. On the base, each new cell takes the nearest free spare of its kind, and
   a new flop the nearest spare flop whose chain link stays below M5.
   Constants of the change are carried forward through the gates that they
   decide, to where they meet live logic, and those pins take the nearest
   island's tie-low net or a spare tie-high cell. A gate is carried only
   while its output net has no wire above M4.
3. Removed cells, and the gates that the change leaves without live loads,
   stay in place. Their inputs from live logic take the tie-low net where
   that net lies on M4 and below; on a net with wires above M4 the input
   stays, because the router would otherwise cut the branch to it on every
   layer that it crosses. Nets between removed cells keep their wires, and a
   removed flop keeps its clock and its place in the chain.
4. A spare input whose net has wires above M4 takes the same signal ahead of
   the buffers that drive it, where that net lies lower.
5. The changed nets are routed with every other net held as it is, those
   without wires above M4 on M2 to M4 alone, the others from the wires that
   still serve.

The rewiring stage writes the map of each change: ECO cell, spare,
connection length, the pins held constant, the retired cells and the free
spares by kind.

900 MHz grade
-------------

Release 1.4 adds a faster grade of the same function: clk at 1.111 ns at
SS, with the corners, derates and uncertainty (10 ps hold, 40 ps setup) of
800 MHz. It keeps the top's outline (305.75 x 397.44 um), pins, pin order
and bumps, so that it drops into the same package. The slice's outline
follows its own synthesized area (173.99 x 92.07 um in release 1.5, against
172.69 x 92.07 um at 800 MHz), and its pins keep their order and edges. Both grades are built from one RTL by one
flow. The sign-off configurations are ``sched_slice`` and ``sched_top`` at
800 MHz, and ``sched_slice_900`` and ``sched_top_900`` for the grade.

Function
~~~~~~~~

The grade has the function of the 800 MHz grade, from the same RTL and
under the same module names. It needed no RTL change of its own (runs record
``runs/speed_grade_900.rst``): every path that missed was closed by
placement, sizing, threshold voltage or the constraints' own figures. At one enqueue and one grant every two cycles the
rates are 450 M/s, and pull-to-grant stays 11 cycles.

One flow
~~~~~~~~

Each level keeps one constraint source and one flow for both grades.
``make GRADE=900`` selects the grade: the build folders
``build/sched_slice_900`` and ``build/sched_top_900``, and the period, which
the build exports as ``SCHED_PERIOD_PS`` (1111) and the grade's sign-off
modes set. The constraints derive every budget from it
(Budgets, "Port budgets"): the slice keeps 30% of each slice-top path
(333 ps) and the top 70% (778 ps), the top's request budgets scale to the
period (534 ps in and 498 ps out, rounded up to the whole ps), the pull and
grant ports keep 65% outside, and the scan ports half the period in the
functional mode. The grade's settings beyond the period are:

==============================  =========================  ==========================================
Setting                         800 MHz                    900 MHz grade
==============================  =========================  ==========================================
pull inputs held ahead of the   60 ps                      10 ps, from the grade's flat timing
top's mean (slices as views)                               (Budgets, "Port budgets")
spare islands                   legalized with the rest    in the free sites that the legalized
                                after placement            placement leaves, before repair, topped
                                                           up after it
spare flop on ``mgmt_clk``      none                       one island of a tie cell and a flop, at
                                                           the centre of the ``mgmt_clk`` registers
threshold-voltage ECO on the    none                       logic cells on paths under 10 ps at SS
routed database                                            take their SLVT twins, wires unchanged
==============================  =========================  ==========================================

Closure
~~~~~~~

The grade started from release 1.3's flow at 1.111 ns, and the worst 50
setup paths of each level at placement, and of flat timing once routed,
were sorted by class (``make slice-paths``, ``make top-paths``,
``scripts/path_classes.py``): memory access, slice-top crossings and port
budgets, pull inputs behind port delay cells, wire across the floorplan,
logic depth and clock skew. ``runs/speed_grade_900.rst`` gives the tables
and what each fix gained, run by run. In short:

- Pull inputs: the 60 ps hold lead of 1.3 put 220 ps of hold delay on
  ``pull_valid``, which then missed setup by 9.7 ps. Flat timing of the
  grade puts the top's own mean 3.4 ps after the block's at FF, so the grade
  holds the pull inputs 10 ps ahead, and they left the worst paths.
- Spare islands: legalized after placement, as in 1.3, they moved 161 cells
  of the slice and 56 of the top. Reserved before the timing-driven
  placement, they were left out of reach of the registers that placement
  then moved, and the top needed more than 2% of its area in islands to
  cover them again. In the free sites of the legalized placement, ahead of
  repair, no other cell moves and repair's buffers are legalized around
  them.
- Wire across the floorplan: the top's scan ports stand on the south edge
  and slice 0's scan pins 300 um north, with half the period outside in the
  functional mode. After detailed routing one such path was 10.4 ps short;
  the threshold-voltage ECO on the routed database closes such last misses
  without touching wires.
- Memory access and logic depth: the worker table's read into the
  dispatcher (28 to 30 cells) and the slice's dequeue key and read slot
  cones (19 to 25 cells) stay positive after the tree and repair.
- Clock skew: none of the worst paths is a skew path once the tree stands.
