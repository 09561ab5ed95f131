Design review
=============

The plan was reviewed against the specification by working concrete cases
through it and recomputing its budgets. Findings DR-1 to DR-15 come from the
first review, R2-1 to R2-4 from a second review of the revised plan, R3-1 and
R3-2 from the review of changes made while the RTL was written, R4-1 from
the flat timing of both levels after RTL freeze, R4-2 from a simulation
probe of the bucket table after RTL freeze, and R4-3 and R4-4 from tracing
the simulator's reset failures and from a power-up probe, both after the
late change. R5-1 to R5-10 come from the review of the reset fix, made for
release 1.1, at the end. Each row gives the failing case, its severity, the
fix now in Plan and Interface (or the reason for none), and the testbench run
or sign-off item that covers it.
Each serious finding and each case of the second review has a directed case
in ``+test=directed``, except R4-4, whose cases are the episodes of
``+test=powerup``.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Traffic that stays in one bucket-table bank (one priority, one size
       class, services that share a bank) needs a read and a write in that
       bank in each cycle. Held writes never drain, and enqueue falls to
       200 M/s.
     - serious
     - Four size buckets, so 512 queues have 1,024 words. Each updated word
       goes to a free bank at its address, recorded in a 2-bit locator per
       queue (Plan, "Bucket table").
     - ``+test=enqueue_rate``, ``+test=grant_rate``, ``+test=directed``,
       sign-off project: goals
   * - DR-2
     - With 6 check bits a distance-4 code covers at most 26 data bits. Some
       double errors in a 28-bit word are corrected into another queue's word
       without a report.
     - serious
     - The count is stored minus one, since an empty queue is marked
       elsewhere. The word has 27 data bits and 7 check bits.
     - ``+test=errors``, ``+test=directed``, ``+test=random +seed=2
       +errors`` (single and double flips under full traffic)
   * - DR-3
     - Four pipes at full rate fill all four slices after about 1,365
       cycles, and each slice then enqueues about 100 M/s. The planned run cannot show
       400 M/s.
     - serious
     - Each slice is measured in turn while workers pull only its services.
       The grant rate is measured with all slices backlogged, and power
       activity comes from a rate-matched run.
     - ``+test=enqueue_rate``, ``+test=grant_rate``, ``+test=workload``,
       sign-off project: goals, sign-off layout: power
   * - DR-4
     - Slice 0 holds X (priority 1, alone in its queue) and Y (priority 3),
       slice 1 holds Z (priority 2). Two pulls two cycles apart both pick
       slice 0 before its summary shows X gone, so the second gets Y while Z
       waits. Stale picks also waste dispatch slots.
     - serious
     - The top counts its picks in flight for each slice and service, the
       command carries the expected key, and the slice answers a miss when its
       live best is worse. R2-1 completes this fix.
     - ``+test=directed``, ``+test=grant_rate``, ``+test=workload``
   * - DR-5
     - A request enqueued in cycle t reaches the top's summary about four
       cycles later. A pull picked in that window is answered empty while the
       request waits, without contention.
     - serious
     - The order and empty-response rules are stated against summary age
       (Interface, "Pull dispatch").
     - ``+test=directed`` (pulls from 6 cycles before to 8 cycles after the
       enqueue), ``+test=workload``
   * - DR-6
     - A worker with credit 1 sends two pulls back to back. If the second
       takes the first's entry before its outcome is known, both are granted
       on one credit. If the first misses, its late write-back overwrites the
       second's.
     - serious
     - One in-order read-modify-write pipeline. Credit is reserved at the pick
       and forwarded, and returned when the pull ends empty.
     - ``+test=directed`` (first pull granted, and first pull made to miss,
       credit read back)
   * - DR-7
     - Software disables a worker that pulls every two cycles. A pull that read
       the entry before the write writes back the whole word, with enable
       still 1, since the macro has no write mask.
     - serious
     - Register accesses of worker entries travel down the same pipeline, and
       forwarding includes them.
     - ``+test=directed``
   * - DR-8
     - ``req_ready`` falls one transfer late, because the ready loop is two
       flops deep. The next request overwrites one that is held.
     - serious
     - Two-entry input buffer at the slice's west edge. Ready falls one
       request ahead.
     - ``+test=burst`` (all 512 entries), ``+test=directed``
   * - DR-9
     - A lone pull that meets an enqueue slot waits one cycle (11 cycles), and
       the two retiming cycles first reserved would make 13.
     - serious
     - One spare cycle only. Latency counts from the first cycle in which
       ``pull_valid`` is high.
     - ``+test=latency``, sign-off project: goals
   * - DR-10
     - The grant flops' full insertion delay was taken out of the 440 ps
       inside budget of the east ports.
     - not a fault
     - None needed. Port budgets count from the mean clock arrival, so only a
       port register's offset from it (at most 62.5 ps) is lost.
     - sign-off timing: clocks, sdc, slack; ``make flat-timing``, which judges
       every port path against the block's reference in both modes at SS and
       FF (runs 15 and 16: input hold +11.7 ps at FF, setup +40.6 ps at SS)
   * - DR-11
     - Both top memories are busy in each cycle at full rate, so a register
       access takes a dispatch slot, up to about one in 28 while software
       polls.
     - minor
     - None in hardware. The share is stated in Interface, "Pull dispatch".
     - ``+test=grant_rate`` (second run with register polling)
   * - DR-12
     - Core reset drops pulls in flight, ready stays high for the
       synchronizer's cycles after ``rst_n`` falls, and register accesses can
       meet the clearing sweep.
     - minor
     - Each outcome is stated in Interface, "Resets".
     - ``+test=resets`` (10 ns management clock at four phases),
       ``+test=crossings`` (10.3 ns, phase walking over the core period),
       ``+test=burst`` and ``+test=resets`` start orders (access in the first
       cycle after each reset)
   * - DR-13
     - The fakeram inputs need 50 ps of hold at the fast corner, more than a
       flop's clock-to-output, so about 1,000 hold buffers go into each slice.
     - minor
     - The cell estimate includes them.
     - sign-off timing: corners, slack
   * - DR-14
     - Utilization was sized before scan flops, taps and repair buffers.
     - minor
     - Utilization is measured on the placed design with all of them in.
     - floorplan check in CI, sign-off layout: placement
   * - DR-15
     - The plan said the last-entry fact was known in the find-first cycle,
       but it comes from the bucket-table word one cycle later.
     - minor
     - Wording. The clear still precedes the next dequeue slot, and the
       capped counts of R2-2 now give the fact in the find-first cycle.
     - ``+test=grant_rate``, ``+test=workload``
   * - R2-1
     - Service 3 has one old priority-0 request and many priority-1 requests
       in slice 0, and priority-3 requests in slice 1. The summary reports
       only the best queue and its occupancy, which two picks in flight use
       up. A third pull then skips slice 0 and is granted priority 3, or is
       answered "no request", while priority-1 requests wait.
     - serious
     - The slice reports the keys of its three best requests for each
       service, and the top picks the first key not covered by its picks in
       flight (Plan, "Dispatcher").
     - ``+test=directed`` (three pulls granted priority 0, 1 and 1),
       ``+test=workload``
   * - R2-2
     - When the best queue empties, the summary needs the next queue's
       occupancy, and the bucket table has no free read to fetch it.
     - serious
     - A count capped at 4 for each queue, in flops, corrected from the table
       word one cycle after a dequeue, so the summary is exact (Plan, "Capped
       counts and summaries").
     - ``+test=directed`` (one request in the best queue and five in the
       next, grants stay at one every two cycles; single queues across the
       cap and back in every service row, ``counts.mem``),
       ``+test=grant_rate``
   * - R2-3
     - A management reset during an access changed the address and data
       registers while the core still saw the synchronized request. The core
       could then complete the access on another address or with other data,
       for example enable worker 0 with worker 5's entry.
     - serious
     - The address, write-data and write-flag registers are kept out of the
       management reset. After a management reset a new request waits until
       the core side is idle.
     - ``+test=directed``, ``+test=resets`` and ``+test=crossings``
       (management reset in each cycle of a crossing at four phases and with
       a walking phase), sign-off logic: crossings
   * - R2-4
     - Software could change a worker's service or enable only by writing the
       whole entry, which overwrote the live credit that pulls were using.
     - serious
     - Configuration writes merge into the read-modify-write pipeline and keep
       the live credit. The credit has a separate register address.
     - ``+test=directed`` (worker 9 with credit 3, service changed under
       pulls, credit read back)
   * - R3-1
     - Slice 0 reports one request r of key 5 for a service. A pick expecting
       key 5 is in flight when a request of key 3 enters slice 0. If the
       dequeue takes the better request, as a rule of "best key not above
       the expected one" allows, the dispatcher still counts r as taken
       until the next summary arrives. A second pull then goes to slice 1
       with key 9 while r waits, which breaks the order rule. The case was
       seen about twice in 5,000 grants in a block-level simulation.
     - serious
     - A dequeue takes the head of exactly the queue that the pick expected,
       and misses when that queue is empty. The slice and the dispatcher then
       agree on every request in flight (Interface, "Pull dispatch").
     - ``+test=workload``, ``+test=random`` (order rules checked on every
       response), ``+test=directed``
   * - R3-2
     - Slice 1 reports keys 13, 14 and 15 for a service, and a pick claims key
       13. A request of key 3 then enters, and the row becomes 3, 13, 14. With
       one pick in flight, a count of picks offers place 1, key 13, which the
       slice has already taken, so the next pick misses and its pull is
       answered late. A request of key 0 can likewise be passed over by a
       pull that is granted key 1.
     - serious
     - The dispatcher keeps the key of each pick in flight, and each claim
       takes the first place of its key in the current row (Plan,
       "Dispatcher").
     - ``+test=workload``, ``+test=directed``, ``+test=random``
   * - R4-1
     - The top's sign-off reads the slices as their views and counts its
       port budgets from the mean of its own registers, which the tree clocks
       43 ps after the mean over both levels at FF. Against the block's
       reference, flat timing found the pull inputs 3.6 ps short of hold.
     - serious
     - The block's budgets count from the mean over both levels (Budgets,
       "Port budgets"), and the top's constraints hold the pull inputs from
       60 ps earlier while the slices are views (10 ps in the 900 MHz grade,
       derived again from its flat timing).
     - ``make flat-timing`` (every port path judged, run 16)
   * - R4-2
     - The updated word goes to the lowest bank that no read uses in that
       cycle and that does not hold the partner's live word. With at most two
       banks excluded, one of banks 0 to 2 is always free, so bank 3 of the
       bucket table is never written. A probe of a copy of the RTL confirmed
       it. The fourth fakeram7_256x34 of each slice serves no function, and
       three banks would serve the same traffic.
     - minor
     - None. Removing the bank changes the slice's macros and floorplan, so
       it is left to a later revision.
     - not covered: the capped-counts cases (``counts.mem``) write only
       banks 0 to 2, as the finding expects
   * - R4-3
     - The testbench changed ``rst_n`` at a clock edge. Verilator lets the
       design take such a change at that edge, and the project's simulator,
       as the language standard says, at the next one. The reset windows of
       the interface were set to what Verilator showed, one cycle short of the
       RTL of that time, which still accepted a pull in the third cycle of a
       core reset and a request in the fifth, and discarded both. The simulator therefore
       failed the resets, errors and crossings runs, and grant_rate failed in
       it because random draws inside call arguments were taken in another
       order.
     - minor
     - Interface, "Resets" gives the windows, in which no ready is high in
       a cycle whose logic is in reset (``pull_ready`` low from the third
       cycle, ``reqN_ready`` from the fifth). The testbench changes each
       reset a quarter period after an edge and draws its random values in
       a fixed order, checks both windows at their exact end, and every run
       passes in both simulators.
     - ``+test=resets``, ``+test=crossings``, ``+test=errors``, the start
       orders of every run
   * - R4-4
     - At power-up both resets are applied together at their minimum
       lengths, or the core reset ends before the management reset has
       acted. The register port's request flop, which only the management
       reset clears, starts at 1, so the core makes one access with the
       unknown address, write data and write flag of registers that no reset
       clears. A write to the error injection register can stay armed and
       flip bits of the first worker-table write, and a write to a worker's
       credit survives a configuration write. ``reg_ack`` can rise without
       ``reg_req``.
     - serious
     - The reset fix (Plan, "Register port"): a synchronizer of
       ``mgmt_rst_n`` on ``clk`` and a wait flop in the register port. A
       core reset that ends while ``mgmt_rst_n`` is low leaves the core side
       waiting until the management reset has ended and the request is low.
       Interface, "Resets" keeps one rule at power-up, that ``mgmt_rst_n``
       falls at least two cycles of ``clk`` before ``rst_n`` rises, because
       without a power-on reset no logic can tell the request flop's start
       state from a request.
     - ``+test=powerup``; at commit a53a6b3 also ``make powerup-fails``,
       ``make powerup-backdoor`` and ``make reset-proofs``; the review below

Review of the reset fix
-----------------------

The reset fix changes the architecture of the register port,
so it had an independent review: a review of the RTL patch alone, by a
reviewer with no part in the fix's design, made before the top's ECO existed.
The review worked the reset orders through the RTL, and backed its claims by
three experiments of its own: a bench of the patched and the frozen port side by side, a formal
harness of the three reset synchronizers and the port from any start state,
and the power-up probe moved onto the patched testbench. The formal harness
is now ``make reset-proofs``, and the other two are kept as probes in
``tests/probes``.

.. list-table::
   :header-rows: 1
   :widths: 7 40 9 44

   * - Case
     - Finding
     - Severity
     - Outcome
   * - R5-1
     - The patched top's sign-off still read the frozen top's netlist and
       layout, so the release would have been judged on a top without the
       fix.
     - serious
     - The review saw the RTL patch before the ECO stage was written. The
       fix is now part of the RTL, and ``sched_top`` is built and signed off
       from it.
   * - R5-2
     - Interface, the integration notes, Plan and this review still gave the
       rule of release 1.0.1.
     - minor
     - Interface, "Resets", the integration notes and Plan give the rule of
       the fixed port.
   * - R5-3
     - The fix needs ``mgmt_rst_n`` to fall 2 cycles of ``clk`` before
       ``rst_n`` rises, not 4 cycles of ``mgmt_clk`` of overlap, which the
       case of R4-4 itself cannot meet. One cycle is proved with ideal
       synchronizers, and one more is kept for metastability.
     - minor
     - The rule is given in cycles of ``clk`` from the rise of ``rst_n``.
       The port bench found stray accesses from 0.94 ns before the rise of
       ``rst_n`` on the patched port, and from 19.7 ns on the frozen one.
   * - R5-4
     - Where ``mgmt_rst_n`` is seen on ``clk`` but the management side is
       not reset (``mgmt_clk`` stopped, or a pulse shorter than a period of
       ``mgmt_clk`` across the end of a core reset with a request pending),
       the port waits for good where release 1.0.1 made one stray access.
     - minor
     - Both cases break rules of Interface, "Resets". A management reset
       with ``mgmt_clk`` running ends the wait, which Interface and the
       integration notes now say.
   * - R5-5
     - The reason of the sign-off's reset crossing entry no longer described
       every path of ``mgmt_rst_n``.
     - minor
     - The new crossing has its own entry, placed first and limited to
       ``u_mgmt_reset_core``, so the old entry covers what it covered before
       and its reason stays true.
   * - R5-6
     - No testbench run covered the order that the fix makes safe.
     - minor
     - ``+test=powerup`` runs both orders of release from the start state
       and from 16 pinned request states.
   * - R5-7
     - The wait ends correctly only because ``mgmt_rst_n`` stays low for its
       minimum length, since the core reset itself clears the request
       synchronizer.
     - note
     - The core reset no longer clears the request synchronizer, so the wait
       ends on the request as it is.
   * - R5-8
     - Single resets are unchanged except when the two pins are low within
       about one cycle of ``clk`` of each other, where a pending request can
       be dropped instead of made. Interface allows both outcomes.
     - note
     - Interface, "Resets" states the exception. The port bench found no difference at the ports in 9,000 accesses with
       2,246 core resets and 2,165 management resets alone.
   * - R5-9
     - ``mgmt_rst_n`` now reaches the port by two routes, which meet only
       after the request has been cleared. The proof holds with
       ``mgmt_clk`` as fast as ``clk``.
     - note
     - None needed. The input path of ``u_mgmt_reset_core`` is bounded by
       the maximum delay of the reset ports.
   * - R5-10
     - After a scan test the synchronizers hold shifted data, so both
       resets must be applied as at power-up. The three new flops are fault
       sites that no pattern yet covers.
     - note
     - The integration notes give the rule after scan. The project has no
       ATPG patterns, only the scan shift check.
