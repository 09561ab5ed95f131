Release 1.5
===========

Release 1.5 is built from commit 484a9ed. Its RTL holds the late change
and the reset fix, which releases 1.0 to 1.4 made as ECOs, and mends three
faults at the ports: ties between slices did not rotate, ``pull_ready`` and
``reqN_ready`` could be high in a cycle whose logic was already in reset,
and a core reset just after the register port's acknowledge made the core
repeat the access. Both grades are laid out again from that RTL, so the
release has four sign-off configurations (``sched_slice``, ``sched_top``,
``sched_slice_900``, ``sched_top_900``) and no ECO. A fresh clone of commit c7f0ca1 with an
empty build folder ran::

  make slice-gds slice-views; make top-gds      01:23 to 01:31
  make GRADE=900 slice-gds slice-views; make GRADE=900 top-gds
                                                01:23 to 01:30
  make signoff SIGNOFF_RUN_FLAGS=--record       01:32 to 02:49

The two grades' layout steps ran side by side. ``make signoff`` then found
every stage current, and its whole runs of ``sched_slice`` and
``sched_top`` passed (rows 72 and 73). The first run of ``sched_slice_900``
failed its bench, and the run of ``sched_top_900`` was stopped (below).
The clone was brought to commit b54a701, which changes the testbench, a
script of the own checks and documents, so that every layout stage stayed
current, and ran::

  signoff run signoff/sched_slice_900.toml --record    02:56 to 03:14
  signoff run signoff/sched_top_900.toml --record      03:14 to 03:44
  own checks of both grades                            03:44 to 03:48
  make release                                         03:44 to 05:13
  make handoff                                         05:13 to 05:14

``--record`` wrote the main figures of the four whole runs into
``runs/signoff.csv``, and commit 484a9ed adds that file to b54a701 and
changes nothing else; the own checks, the release bars and the hand-off
ran on it. Rows 72 to 75 of the runs table are the four whole runs.

The three faults
----------------

Ties. ``sched_slice_pick`` compared ``2'(i - int'(pointer))`` with the same
for ``j``. A size cast keeps the signedness of its operand, so both
distances were signed 2-bit numbers, and the search from the pointer ran
pointer + 2, pointer + 3, pointer, pointer + 1. The dispatcher sets the
pointer to the winner plus one, so the search began at the slice below the
winner, and the winner of a tie won again unless that slice tied too. The
distances are now unsigned. No other size cast of a signed expression feeds
a relational compare or an index in the RTL. The directed run's tie test
reads, on the old pick::

  BENCH FAIL tie of slices 0 and 1 after a pick in slice 1: grants from slices 0000000011111111, expected 0101010101010101 (cycle 36154)

Reset entry. ``pull_ready`` was loaded at the odd edge and cleared only at
the edge after the synchronized reset had risen, so it was high in the third
cycle of a core reset in one slot phase. The slice's ``ready_next`` was
gated by the slice's reset register, so ``reqN_ready`` was high in the
fifth. Clearing the dispatcher's register from the first stage of the
core's reset synchronizer would break the synchronizer rule (a first stage
feeds only the next flop), so ``pull_ready`` is now the register ANDed with
the synchronized reset. The slice's ready register
falls with the slice's incoming ``rst_n``, which is a flop of the top. The
testbench's windows go back to the requirement (``PULL_ACCEPT`` 2,
``REQUEST_ACCEPT`` 4, from 3 and 5), and the reset entry test holds valid
high on every port::

  BENCH FAIL reset entry, 4 cycles, slot in cycle 3: pull_ready high in cycle 3 of the reset (cycle 2287)
  BENCH FAIL reset entry, 4 cycles, slot in cycle 3: req0_ready high in cycle 5 of the reset (cycle 2289)

on the old dispatcher and on the old input buffer, each alone, in the
project's simulator; with all old RTL, the port checks of every run fail at
the first reset (``req0_ready high in reset`` in Verilator). ``rst_n`` of
the slice then met logic besides its register, and sign-off's electrical
check failed ``port_buffers`` on it, so the slice's tree stage puts a port
buffer after each input that meets logic (``rst_n`` alone).

Register read across a core reset. The core side of the register port and
its acknowledge were cleared by every core reset, and so was the request's
synchronizer. After a reset that fell between the acknowledge and the
request's fall, the core took the same access again and reloaded
``access_rdata``, possibly while ``mgmt_clk`` loaded ``reg_rdata`` from it.
An acknowledged access now stays acknowledged until the synchronized request
is low, and the request's synchronizer is not cleared by the core reset.
``make reset-proofs`` proves that the read data hold from the acknowledge to
the request's fall and that the access is made once; on the old port::

  failed assertion reg_port_reset.read_hold at ... step 45        (ack_reset)
  failed assertion reg_port_reset.access_once at ... step 41      (ack_reset_once)

Build
-----

The four final DEFs are byte for byte those of the development build. The
layouts, from the flow's final reports::

  sched_slice      cells 21852, 3250.7 um2 (buffers 1689, SLVT 0.8%), utilization 54.4%
                   spares: 21 islands added to 0, 9 of them on grid points, 294 cells, 147 other cells moved
                   outline: die 172.692 x 92.070 um
  sched_top        cells 11142, 2083.7 um2 (buffers 2796, SLVT 6.6%), utilization 58.4%
                   spares: 23 islands added to 0, 14 of them on grid points, 322 cells, 72 other cells moved
  sched_slice_900  cells 22809, 3279.6 um2 (buffers 1661, SLVT 18.6%), utilization 54.2%
                   spares: 23 islands added to 0, 10 of them on grid points, 322 cells, 0 other cells moved
                   outline: die 173.988 x 92.070 um
                   cells swapped to SLVT: 0
  sched_top_900    cells 10982, 2058.7 um2 (buffers 2630, SLVT 14.3%), utilization 58.8%
                   spares: 19 islands added to 0, 12 of them on grid points, 254 cells, 0 other cells moved
                   spares: 2 islands added to 19, 0 of them on grid points, 28 cells, 0 other cells moved
                   cells swapped to SLVT: 0

Global routing ended with no overflow and detailed routing with no
violation at every level. The slice's outline follows its synthesized area,
so it is 0.38 um wider than release 1.4's at 800 MHz and 1.68 um wider at
900 MHz; the top's outline, pins and bumps are release 1.4's, and its
channels between slices stay at 5.4 um.

Results
-------

The four whole runs gave SIGNOFF PASS (``make signoff``'s lines)::

  sched_slice: SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top: SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  sched_slice_900: SIGNOFF PASS sched_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top_900: SIGNOFF PASS sched_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.4 (runs 60, 61, 64 and 65; the 800 MHz figures of 1.4 are
those of the frozen layouts), from sign-off's figures:

==================  ================  ================  ================  ================
Figure              slice 800         top 800           slice 900         top 900
==================  ================  ================  ================  ================
setup at SS, ps     +86.1 / +65.3     +22.5 / +11.8     +26.5 / +77.2     +40.6 / +12.5
hold at FF, ps      +5.2 / +4.4       +8.1 / +2.6       +6.4 / +4.1       +2.7 / +2.7
cell area, um2      3,185.1 /         2,071.5 /         3,182.1 /         2,090.5 /
                    3,250.7           2,083.7           3,279.6           2,058.7
power, mW           51.69 / 51.86     224.23 / 225.06   58.08 / 58.36     251.98 / 252.99
final cells         21,509 / 21,852   11,100 / 11,142   21,342 / 22,809   11,206 / 10,982
synthesized cells   18,879 / 19,011   8,056 / 8,098     18,621 / 19,939   8,155 / 8,135
==================  ================  ================  ================  ================

The slice at 900 MHz grew by 1,467 cells, most of them from synthesis
(1,318 more), with SLVT at 18.6% of its cells against 8.9%, within the 25%
limit; its setup margin rose from +26.5 to +77.2 ps. Flat timing across
both levels gives setup +16.0 ps and hold +4.0 ps at 800 MHz, and +15.4 ps
and +4.0 ps at 900 MHz. The function checks give the same mutant scores as
release 1.4 at the top (29 of 30, 19 of 20), 29 of 30 at the slice against
30 of 30 (a new survivor in the new draw, caught by ``make slice-ports``),
and 828 of 830 lines at the top against 830.

Sign-off's records of the runs (``build/signoff/NAME/report.json``) are not
committed; the figures above and in ``runs/signoff.csv`` are taken from
them.

Release bars and checks
-----------------------

``make release`` ran ``signoff run --release`` on the four configurations,
one at a time, each in ``build/signoff/release_NAME``::

  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults          (03:44 to 04:00)
  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults                      (04:00 to 04:29)
  sched_slice_900 --release: SIGNOFF PASS sched_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (04:29 to 04:46)
  sched_top_900 --release: SIGNOFF PASS sched_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults              (04:46 to 05:13)
  release bars met on all 4 configurations

The own checks of both grades passed on the build of the release commit
(03:44 to 03:48), among them::

  800: flat timing  setup +16.0 ps (func, SS), hold +4.0 ps (func and shift, FF)
  900: flat timing  setup +15.4 ps (func, SS), hold +4.0 ps (func and shift, FF)
  scan shift passed on 4 chains (slice) and 20 chains (top), in both grades
  spare clock: clk probe mapped onto spare_i004_flop, clocked by clknet_leaf_32_clk     (800)
  spare clock: mgmt_clk probe (mgmt_clk) stopped: no free spare of SDFHx1_ASAP7_75t_L on clock mgmt_clk left
  spare clock: mgmt_clk probe mapped onto spare_i018_flop, clocked by clknet_leaf_3_mgmt_clk   (900)
  final equivalence: EQUIVALENT, slice and top, in both grades
  every target met, in both grades

``make handoff`` wrote 52 files in ``build/handoff/800`` and ``build/handoff/900``: GDS, DEF,
LEF, netlist, database, Liberty and SPEF at three corners and the SDC of
both modes, for both levels, with a ``MANIFEST`` that names commit
484a9eded457 with no uncommitted change.

CI (``.ci/run``) on a fresh clone of b54a701 with an empty ``HOME`` passed
26 of 26 steps, in 74 minutes on four cores at low priority beside the
whole runs and release bars (03:06 to 04:20), so its time says nothing of
the 20 minutes that CI aims at; the last run on an idle machine, of commit
e3475dc, took 21 minutes with 27 steps.

What failed or was not run
--------------------------

The first whole run of ``sched_slice_900``, on the build of c7f0ca1, failed
its bench and with it coverage, mutants and gatesim::

  FAIL  bench        13 of 14 items passed, 908 s
        fail run/test=random,seed=2,errors: BENCH FAIL tag 343c of cycle 47466 granted to a pull of cycle 47454 (cycle 47488)

With ties rotating, the run's traffic had changed, and a pick that missed
was repeated 34 cycles after its pull and took a request transferred 12
cycles after the pull, as the dispatcher is meant to. The scoreboard's
check was mended (commit b54a701), and the same run then showed that its
draw had injected no link parity error, so the last error round now
injects each kind that no round has injected. The whole run of
``sched_top_900`` was stopped, since it runs the same bench. Both grade
configurations were then run again on the build of b54a701, with the same
layouts, and passed (rows 74 and 75). The 800 MHz whole runs (rows 72 and
73) ran on c7f0ca1, whose testbench lacks that change; the release bars of
all four configurations ran on the release commit with it.

``make signoff``'s own checks on the build of c7f0ca1 failed the cell
classes at 800 MHz, whose script did not know the slice's new ``rst_n``
port buffer, and the 900 MHz targets and cell classes, which read the
reports of the failed and the stopped whole runs. The own checks of both
grades ran again on the build of the release commit (Release bars and
checks, below).

Not run: the earlier releases were not rebuilt on this machine; the
metal-only ECOs of 1.4 were not run, since the release carries none; no
ATPG; the fakeram figures remain estimates.
