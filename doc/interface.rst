Interface
=========

The scheduler holds RPC requests from four ingress pipes and hands them to
workers that pull for work. This document gives everything that is seen at
the ports and through the registers of ``sched_top``, and at the ports of the
``sched_slice`` partition, in enough detail to verify the design from it.

A cycle is one period of ``clk`` (1.25 ns). A transfer on a valid/ready port
happens in a cycle in which both valid and ready are high, sampled at the
rising edge that ends the cycle.

Top ports
---------

=================  ====  =====  ======  ========  =============================================
Port               Dir   Width  Edge    Clock     Description
=================  ====  =====  ======  ========  =============================================
``clk``            in    1      south             core clock, 800 MHz
``mgmt_clk``       in    1      south             management clock, 100 MHz, asynchronous
``rst_n``          in    1      south             core reset, active low, asynchronous
``mgmt_rst_n``     in    1      south             management reset, active low, asynchronous
``reqN_valid``     in    1      west    clk       request valid, pipe N = 0 to 3
``reqN_data``      in    128    west    clk       request descriptor
``reqN_ready``     out   1      west    clk       request ready, from a register
``pull_valid``     in    1      east    clk       pull valid
``pull_worker``    in    11     east    clk       worker number
``pull_credit``    in    4      east    clk       credit returned by the worker
``pull_ready``     out   1      east    clk       pull ready, from a register ANDed with the synchronized core reset
``grant_valid``    out   1      east    clk       response valid, one cycle per response
``grant_data``     out   96     east    clk       response
``reg_req``        in    1      south   mgmt_clk  register request
``reg_write``      in    1      south   mgmt_clk  1 for a write
``reg_addr``       in    16     south   mgmt_clk  word address
``reg_wdata``      in    32     south   mgmt_clk  write data
``reg_ack``        out   1      south   mgmt_clk  register acknowledge
``reg_rdata``      out   32     south   mgmt_clk  read data, valid while ``reg_ack`` is high
``scan_en``        in    1      south             scan shift enable
``scan_in``        in    20     south             scan chain inputs
``scan_out``       out   20     south             scan chain outputs
=================  ====  =====  ======  ========  =============================================

Request descriptor
------------------

=========  =====  ===========================================================
Bits       Field  Meaning
=========  =====  ===========================================================
4:0        svc    service, 0 to 31
6:5        prio   priority, 0 is served first
22:7       size   size hint, unsigned
52:23      (n/a)  opaque, stored and not returned
127:53     tag    request tag, returned in the grant
=========  =====  ===========================================================

The size hint selects one of four size buckets:

======  ===================
Bucket  Size hint
======  ===================
0       0 to 255
1       256 to 1,023
2       1,024 to 4,095
3       4,096 to 65,535
======  ===================

Bucket b holds hints from 2^(2b+6) up to 2^(2b+8), with the lowest and
highest buckets open-ended. A queue is one service, priority and bucket. Its
key is ``prio * 4 + bucket`` (0 to 15), and a lower key is served first. The
queue number within a slice is ``svc * 16 + key``.

Grant
-----

Every accepted pull receives exactly one response on ``grant_``: a grant that
carries a request, or an empty response with a reason. ``grant_valid`` is high
for exactly one cycle for each response. There is no back-pressure.

=========  ========  ==========================================================
Bits       Field     Meaning
=========  ========  ==========================================================
10:0       worker    the pull's worker number
11         granted   1 for a grant, 0 for an empty response
13:12      code      grant: the slice (0 to 3) that held the request;
                     empty: the reason (table below)
18:14      svc       the worker's service at the time of the pull; for
                     reason 3, the service bits of the failing entry as
                     stored
20:19      prio      grant: the request's priority; empty: 0
95:21      tag       grant: descriptor bits 127:53; empty: 0
=========  ========  ==========================================================

====  =================  ===================================================
Code  Reason             Condition
====  =================  ===================================================
0     no request         enabled, credit available, nothing to grant
1     no credit          enabled, credit zero after the pull's return
2     disabled           the worker's enable bit is 0
3     parity             the worker's table entry failed its parity check
====  =================  ===================================================

The reasons are tested in the order parity, disabled, no credit, no request.

Worker table
------------

Each of the 2,048 workers has one 39-bit entry.

=======  ======  =============================================================
Bits     Field   Meaning
=======  ======  =============================================================
0        enable  1: pulls are served
5:1      svc     the service that the worker serves
13:6     credit  outstanding credit, 0 to 255
37:14    user    24 bits kept for software, not used by the hardware
38       parity  even parity: the XOR of all 39 bits is 0
=======  ======  =============================================================

A pull first adds ``pull_credit`` to the worker's credit, saturating at 255.
This happens for every pull, whatever its outcome, except a pull whose entry
fails the parity check, which leaves the entry unchanged. Then, if the worker
is enabled and its credit is not zero, the dispatcher picks a slice. A pick
reserves one credit, and the credit is given back if the pull finally ends
empty. A grant therefore consumes one credit, and an empty response consumes
none.

Pull dispatch
-------------

``pull_ready`` is high in at most every second cycle, in the dispatch slots. A
slot that carries a register access or the repeat of a missed pick is not
offered to pulls, so ``pull_ready`` is then low. It is also low during a core
reset and the clearing sweep that follows, in the cycles given under
`Resets`_.

For a pull, the dispatcher picks among the slices that report a request for
the worker's service, and takes the lowest key (priority first, then
bucket). Of the slices that tie on the lowest key, the first one counting up
from the slice after that of the last pick, wrapping from 3 to 0, wins. One
pointer serves every service, so a pick of another service, or a repeated
pick, moves it too. After a core reset the count starts at slice 0.

A slice reports the keys of its three best requests for each service. The
dispatcher keeps the service and key of each of its own picks in flight to a
slice, and offers the best reported key that no pick in flight has claimed,
so that one request is never picked twice.

Latency. Every response leaves exactly 10 cycles after the cycle of the
pull's transfer, except the response of a pull whose pick missed and was
repeated. Measured from the first cycle in which ``pull_valid`` is high, and
while no register access or repeat takes a slot, the latency is 10 or 11
cycles, depending on the slot phase (``bench_pull_to_grant_cycles`` is the
larger, and must be 12 or less).

Order of responses. Responses leave in the order of the pulls' transfers,
except that a pull whose pick missed at the slice (below) is answered later.

Summary age. A request whose transfer on ``reqN_`` happened in cycle t, while
that slice's input buffer was empty, is visible to every pull whose transfer
happens in cycle t + 6 or later. A request that waits in the input buffer
behind another is visible from 6 cycles after max(t, t' + 2), where t' is the
cycle so counted for the request ahead of it. A request is never visible to a
pull whose transfer happens in cycle t or earlier, except to the repeat of a
missed pick (below). Between these bounds, either outcome is correct.

The order rules below hold for any request r of service s that is visible to
a pull p of a worker serving s, and that is still waiting when p is picked
(not granted to a pull transferred before p):

* p is not answered empty with reason 0 (no request).
* p is not granted a request with a higher key than r.
* Within one slice and queue, requests are granted in the order of their
  transfers.

Requests of equal key in different slices have no order between them other
than the tie rule above.

Misses. A pick names the queue (service and key) that it expects to take,
and the slice takes the head of exactly that queue. It never takes a better
queue, because a request enqueued in the last few cycles is not yet counted by
the dispatcher. The slice answers a miss when that queue is empty, which
happens only after an error has dropped it. The dispatcher then repeats the
pick in a later slot, with the credit that the pick reserved. A repeat takes
the head of the same queue as it finds it, which can be a request
transferred after the pull. A repeat does not check the worker's enable and
credit again, and it grants what it finds whatever the parity of the
worker's entry. A parity failure that a repeat
meets is not counted in 0x0003. A repeat that finds nothing ends the pull
empty with reason 0, and returns the credit unless the entry fails its
parity check. A repeat that misses again is repeated in the same way.

Throughput. Each slice accepts one request every two cycles (400 M/s) for
any mix of services, priorities and sizes. The dispatcher answers one pull
every two cycles (400 M/s) while no register access is made. Each register
access of the core takes one dispatch slot. The handshake allows at most one
register access in about 28 slots, so grants fall by at most that share while
software polls.

Request ports
-------------

``reqN_ready`` is a register output. Each slice has a two-entry input buffer
that absorbs the request in flight when ready falls. Ready is low for one
cycle whenever a request in flight could otherwise fill the input buffer.
This can follow any transfer, and it paces a port to one request every two
cycles. A slice accepts no request beyond 512 held, counting those in its
input buffer and the entries that an error left allocated, and ready falls
in time for that bound. Ready is also low during a core reset and the
clearing sweep, in the cycles given under `Resets`_.

An accepted request is granted exactly once, unless a core reset or an error
that drops its queue intervenes.

Register port
-------------

The register port is a four-phase handshake on ``mgmt_clk``:

1. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and
   raises ``reg_req``. They are held stable while ``reg_req`` is high.
2. The port performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The requester lowers ``reg_req``, and the port lowers ``reg_ack``.
4. A new request may start once ``reg_ack`` is low.

Every address is acknowledged. A read of an unlisted address returns 0, and
so do the bits that the tables below do not list (credit bits 31:8,
configuration bit 30, injection bits 30:17). A write to an unlisted address
or to a read-only register has no effect, except that a write to the low word
of a grant counter captures its high word as a read does.

================  ======  ======================================================
Address           Access  Register
================  ======  ======================================================
0x0000            RO      identification, 0x5253_0001
0x0001            RO      status: bit 0 is 1 once the table clearing sweep
                          has ended
0x0002            RW      error injection (below)
0x0003            RO      worker-table parity errors, 16 bits, saturating
0x0010 + 4i       RO      slice i occupancy: entries in use, 0 to 512
0x0011 + 4i       RO      slice i corrected bucket-table errors, 16 bits,
                          saturating
0x0012 + 4i       RO      slice i uncorrectable bucket-table errors, 16 bits,
                          saturating
0x0013 + 4i       RO      slice i link parity errors, 16 bits, saturating
0x1000 + 2n       RO      grant counter n, bits 31:0; the access also
                          captures bits 63:32
0x1001 + 2n       RO      bits 63:32 as captured by the last access to a low
                          word (of any counter); 0 after a core reset until
                          then
0x2000 + w        RW      worker w configuration: bit 0 enable, bits 5:1
                          service, bits 29:6 user field; on a read, bit 31 is
                          1 when the entry fails its parity check
0x3000 + w        RW      worker w credit, bits 7:0
================  ======  ======================================================

Addresses 0x0010 to 0x001F cover slices 0 to 3 (i = 0 to 3). Counter n runs
from 0 to 255, and worker w from 0 to 2,047.

Grant counters. Each response is counted once, in one 64-bit counter, under
the service s of its svc field. A grant of priority p counts in counter
``p * 32 + s``. An empty response with reason c counts in counter
``128 + c * 32 + s``. Counters wrap at 2^64. A read returns a value that
includes every response whose ``grant_valid`` cycle came before the
acknowledged access took its slot.

Worker writes. A write to the configuration address sets enable, service and
user field, and keeps the live credit. A write to the credit address sets the
credit, and keeps the other fields. Both write a fresh parity bit. Register
accesses of worker entries travel down the same pipeline as pulls, in a
dispatch slot of their own, so every pull is served either entirely before
or entirely after the access. A pull transferred after ``reg_ack`` of a
write has risen is answered as the written entry says.

Error injection (0x0002):

=======  ============================================================
Bits     Meaning
=======  ============================================================
1:0      slice, for targets 1 and 2
3:2      target: 0 none, 1 bucket table, 2 link table, 3 worker table
9:4      first bit to invert
15:10    second bit to invert
16       second bit enable
31       armed; cleared by hardware when the injection is done (for
         targets 1 and 2, when it is passed to the slice)
=======  ============================================================

When armed, the next write to the target memory inverts the named bits of the
stored word. A bit named twice is inverted once, and a bit number beyond the
word has no effect. With target 0 the armed bit clears at once and nothing is
inverted. An injection of target 1 or 2 that is armed before the clearing
sweep ends is dropped, and one of target 3 waits for the first worker-table
write after the sweep.

============  =====================================================
Word          Layout
============  =====================================================
bucket table  head 8:0, tail 17:9, count minus one 26:18, check
              bits 33:27
link          next entry 8:0, even parity 9; bits 31:10 unused
worker entry  as in `Worker table`_, bits 38:0
============  =====================================================

The writes that take an armed injection are these:

* A bucket-table word is written by every enqueue or dequeue that leaves its
  queue nonempty.
* A link word is written only when a request is appended behind another
  (the link of the previous tail).
* A worker entry is written by every pull whose entry passes its parity
  check, by a register write of it, and by a repeat that ends empty with an
  entry that passes its parity check. A register read writes nothing.

An injected word that is rewritten before it is read is never detected or
counted. A bucket-table word is rewritten unread when the next operation of
the same queue follows one or two cycles later and takes the word from the
read-modify-write bypass. A worker entry is rewritten unread when a register
write of it comes before the next pull of that worker.

Errors
------

Bucket-table words carry a SECDED code (27 data bits, 7 check bits). A single
flipped bit is corrected on the read and counted. A double flip is detected
and counted as uncorrectable, and is never corrected into another value. The
queue whose word was uncorrectable is dropped: it becomes empty, and its
entries stay allocated until the next core reset. An enqueue that met the
error starts the queue afresh with its own request. A dequeue that met it
answers a miss.

Link words carry a 9-bit next pointer and a parity bit. A dequeue that reads
a link word with a parity error still returns its request, counts the error
and drops the rest of the queue, whose entries stay allocated until the next
core reset.

A pull whose worker entry fails its parity check is answered empty with
reason 3, counted in 0x0003, and leaves the entry unchanged. A repeat does
not check parity (`Pull dispatch`_, misses). Software repairs the entry by
writing the configuration and the credit.

Resets
------

==============  ==========================  =======================================
Reset           Minimum length              Effect
==============  ==========================  =======================================
``rst_n``       4 cycles of ``clk``         empties every slice, drops in-flight
                                            pulls, clears the worker table, the
                                            grant counters, the error injection
                                            register, the error counts (0x0003
                                            and 0x0011 to 0x0013 + 4i) and the
                                            captured high word, and returns the
                                            core side of the register port to
                                            idle unless it has acknowledged an
                                            access
``mgmt_rst_n``  4 cycles of ``mgmt_clk``    returns the management side of the
                                            register port to idle
==============  ==========================  =======================================

Core reset. The reset is synchronized in two stages. The first cycle of a
core reset is the cycle that ends with the first rising edge of ``clk`` at
which ``rst_n`` is low, and the cycles after it are counted from there.
``pull_ready`` is low from the third cycle and ``reqN_ready`` from the fifth,
so a transfer on ``pull_`` can be accepted only in the first two cycles and
one on ``reqN_`` only in the first four. Such a transfer is dropped with the
rest of the work in flight and gets no response. This holds for a reset of
exactly four cycles too. A response that falls due in the first three cycles
still leaves, and none leaves later, so pulls in flight when the reset takes
effect get no response.

The cycles after ``rst_n`` rises are counted in the same way. The core clears
all 2,048 worker entries (all fields 0, parity consistent) and all 256 grant
counters in a sweep of 2,048 cycles, from the third such cycle to the
2,050th. ``pull_ready`` is high again in the 2,052nd cycle, unless a register
access takes that dispatch slot, as a worker or counter access that waited
for the sweep does, and it is then high in the 2,054th. ``reqN_ready`` stays
low through the 2,053rd cycle, so a request that waits through the sweep is
accepted in the 2,054th.

A register access to a worker entry or to the low word of a grant counter
that is pending during the sweep waits for it to end. Other registers answer
during the sweep. The management side and its pending access are unaffected
by a core reset. An access that the core has acknowledged stays acknowledged through a
core reset until the request, as ``clk`` sees it, is low. Such an access is
made once, and its read data stay unchanged from the acknowledge until
``reg_req`` falls. An access that is pending but not yet acknowledged is made
after the reset. A worker or counter access pending across a core reset
alone therefore takes effect either before the reset, and the sweep then
clears it, or after the sweep, and it is acknowledged once.

Management reset. The reset is synchronized in two stages, and ``reg_ack``
is low after the third rising edge of ``mgmt_clk`` at which ``mgmt_rst_n`` is
low, at the latest. An access in progress either completes in the core or
does not take place at all, and is not acknowledged. The address, write-data
and write-flag registers of the port are not reset, so an access that the
core completes uses the values that were requested. After the reset, a new
request is taken only once the core side has returned to idle, which takes
at most 4 cycles of ``mgmt_clk``. A request held high through the reset is
then taken as a new request. Core traffic continues unaffected.

Both resets. ``mgmt_rst_n`` is also sampled on ``clk``, through a two-stage
synchronizer of its own. A core reset that ends while this synchronizer sees
``mgmt_rst_n`` low leaves the core side of the register port waiting. It
takes no request until ``mgmt_rst_n`` has risen, as ``clk`` sees it, and the
synchronized request has been seen low. The wait ends 3 cycles of ``clk``
after ``mgmt_rst_n`` rises (4 with metastability), well before the management
side can take a new request, so software sees no added latency. A core reset
that ends while ``mgmt_rst_n`` is high leaves no wait, and a management reset
does not start one.

With ``rst_n`` and ``mgmt_rst_n`` low together, in any order of their falling
and rising edges and from any start state, the core therefore takes no
register access, ``reg_ack`` stays low until ``reg_req`` has risen after the
management reset, and the state after the sweep equals that of a clean reset.
This needs ``mgmt_rst_n`` to fall at least two cycles of ``clk`` before
``rst_n`` rises and to stay low for its minimum length with ``mgmt_clk``
running. When the two pins are low within two cycles of ``clk`` of each
other, a request that is pending as the core leaves reset can be dropped
instead of made, which the rule for an access cut by a management reset
allows.

Where ``mgmt_rst_n`` is seen low on ``clk`` but the management side is not
reset (a management reset applied while ``mgmt_clk`` is stopped, or a pulse
shorter than its minimum across the end of a core reset), a pending request
is never taken and ``reg_ack`` never rises. Both cases break the rules
above. A management reset of its minimum length with ``mgmt_clk`` running
ends the wait.

Power-up. The port's request flop on the management side starts in an
unknown state, and only the management reset clears it. ``mgmt_rst_n`` must
fall at least two cycles of ``clk`` before ``rst_n`` rises, with both clocks
running. Within that rule both resets may be applied together at their
minimum lengths, in any order of their edges. The core must not leave reset
while the management reset has never been applied. Without a power-on reset
no logic can tell the flop's start state from a request, so the core can take
it as one register access with an unknown address, write data and write flag
(Design review, R4-4). Once the management reset has acted, both resets may
be applied together or apart, in any order.

Cases that meet on one resource
-------------------------------

====================================================  ==============================================
Case                                                  Outcome
====================================================  ==============================================
Enqueue and dequeue of one queue in adjacent slots    both take effect in slot order
An enqueue reaches a queue whose last entry is        the enqueue takes effect in its own slot and
being dequeued and not yet written back               starts the queue afresh (below)
Two picks for one slice and service in flight         each takes a different request, in key order
Two pulls of one worker back to back                  in order; the second sees the first's credit
Register write and pulls of one worker                pulls in earlier slots see the old entry,
                                                      pulls in later slots the new one
Credit written while pulls of that worker run         the write sets the credit of its slot; later
                                                      pulls start from it
Two responses in one grant counter                    both are counted
Register read of a counter while responses run        counts every response of earlier slots
Two enqueues or dequeues in one bucket-table bank     no effect visible at the ports
Equal keys in several slices                          the tie rule of `Pull dispatch`_
====================================================  ==============================================

A request that enters its queue in the slot in which the slice takes that
queue's last entry becomes both its head and its tail. This is the case for a
request transferred on ``reqN_`` 3 or 4 cycles after the transfer of the pull
that is granted the queue's last entry. Such a request, transferred in cycle t
while that slice's input buffer was empty, is visible to every pull whose
transfer happens in cycle t + 4 or later. A pull of its service that is
transferred then, and for which it is the best waiting request, is granted
it.

Slice ports
-----------

``sched_slice`` is the hardened partition, placed four times. Its ports are
all on ``clk`` and registered on both sides of the boundary. The slice
registers ``rst_n`` once and resets from that register. ``req_ready`` is
decided from ``rst_n`` itself, so it is low in every cycle in which that
register holds the slice in reset.

=======================  ====  =====  ====  ==============================================
Port                     Dir   Width  Edge  Description
=======================  ====  =====  ====  ==============================================
``clk``                  in    1            core clock
``rst_n``                in    1            synchronous reset, active low, from the top
``req_valid``            in    1      west  request valid
``req_data``             in    128    west  descriptor
``req_ready``            out   1      west  request ready, from a register
``deq_slot``             in    1      east  1 in dequeue cycles; alternates every cycle
``deq_valid``            in    1      east  dequeue command, only with ``deq_slot``
``deq_service``          in    5      east  service
``deq_key``              in    4      east  expected key
``resp_valid``           out   1      east  response to a dequeue command
``resp_hit``             out   1      east  1: a request is returned; 0: a miss
``resp_priority``        out   2      east  the request's priority
``resp_tag``             out   75     east  the request's tag
``sum_valid``            out   1      east  summary update
``sum_retire``           out   1      east  this update follows one dequeue command
``sum_service``          out   5      east  the service of the update
``sum_best_valid``       out   3      east  which of the three best requests exist
``sum_best_key``         out   12     east  their keys, best in bits 3:0
``stat_occupancy``       out   10     east  entries in use
``stat_corrected``       out   1      east  one cycle for each corrected error
``stat_uncorrectable``   out   1      east  one cycle for each uncorrectable error
``stat_parity``          out   1      east  one cycle for each link parity error
``stat_inject``          in    2      east  one cycle: 1 arms the bucket table, 2 the link
``stat_inject_bits``     in    13     east  bits to invert, as in register 0x0002 bits 16:4
``scan_en``              in    1            scan shift enable
``scan_in``              in    4            scan chain inputs
``scan_out``             out   4            scan chain outputs
=======================  ====  =====  ====  ==============================================

The slice runs enqueues in cycles where its registered ``deq_slot`` is 0 and
dequeues where it is 1. A dequeue command names a service and the key that
the top expects. The slice takes the head of that queue, and answers a miss
when the queue is empty. A request transferred into an empty input buffer is
in its queue for a dequeue command in the first dequeue slot after the cycle
of its transfer, and in every later one.

The slice sends one summary update for each operation that changes a
service's state and one for every dequeue command, at most one a cycle. An
update gives the keys of the service's three best requests, counting a queue
of n requests n times. A queue holding three or more requests fills all
three. Every dequeue command yields exactly one update with ``sum_retire``
high, which already reflects the dequeue. A response leaves the slice no
earlier than that update.

Scan
----

``scan_en`` high shifts every chain. Each chain holds one clock domain. At the
top, ``scan_in[4i+k]`` and ``scan_out[4i+k]`` are chain k of slice i (i and k
from 0 to 3). Chains 16 to 18 are the top's own ``clk`` registers, and chain
19 its ``mgmt_clk`` registers. Chains pass through inverting scan flops, so a
pattern may come out inverted; the chain lengths and inversions are given by
the layout's scan report.
