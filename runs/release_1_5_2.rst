Release 1.5.2
=============

Release 1.5.2 is built from commit 9136d69, which adds the figures of the
four whole runs (``runs/signoff.csv``) to commit 657cc71. It mends the
register port's acknowledge at power-up; the slices are unchanged and both
grades' tops are laid out again from the RTL, with no ECO. The ECO scripts
of releases 1.0 to 1.4 stay outside the build and CI and run at commit
a53a6b3, as before.

The fault
---------

``core_ack`` was written only on entering and leaving the acknowledge state
and by the core reset, so a start state with ``core_ack`` high in the idle,
wait or busy state kept it. With ``rst_n`` high from power-up and the
management reset applied alone, the acknowledge synchronizer left that
reset and sampled the stale ``core_ack``. A read raised in the first
``mgmt_clk`` cycle after the reset and taken as the first core reset began
was answered during that reset with the start state's read data. On the
port of release 1.5, from the start state with the core side idle and
``core_ack`` high::

  BENCH FAIL powerup_ack: reg_ack 1 in cycle 71, before the core reset that the request waits for has ended (cycle 71)

and 3 of 24 random two-state start states failed the same way. ``core_ack``
is now low in every state but the acknowledge state and high there while
the synchronized request is up, so from the first edge of ``clk`` it equals
``core_state == CORE_ACK``. No flop is added.

Checks of the mend, on commit 657cc71:

- ``make powerup-ack-fails``: the run passes on the RTL from the set start
  state and from all 24 random ones, at 800 and 900 MHz core periods and
  four ``mgmt_clk`` phases in trial runs, and fails on release 1.5's port
  as above.
- ``make reset-proofs``: ``fresh_answer`` proved (abc pdr) at clock ratios
  4 and 1, its covers reached, and the release 1.5 port fails it in BMC.
  A first form of the property, which took a start-state assertion of the
  management reset synchronizer as an applied reset, failed at ratio 1 on
  a trace in which no management reset was applied; the property now
  starts at a rise of ``mgmt_rst_n`` after its minimum length.

What was run
------------

A fresh clone of 657cc71 with an empty build folder ran::

  make slice-gds slice-views; make top-gds          08:27 to 08:31
  make GRADE=900 slice-gds slice-views; make GRADE=900 top-gds
                                                    08:27 to 08:31
  make signoff SIGNOFF_RUN_FLAGS=--record           08:34 to 10:18

The two grades' layout steps ran side by side. ``--record`` wrote the
whole runs' figures into ``runs/signoff.csv``; commit 9136d69 adds that
file and nothing else, and the release bars and the hand-off ran on it::

  make release                                      10:20 to 12:07
  make handoff                                      12:26 to 12:28

The four final DEFs are byte for byte those of the development build; the
slices' are byte for byte release 1.5's. The whole runs (``make signoff``'s
lines)::

  sched_slice: SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top: SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  sched_slice_900: SIGNOFF PASS sched_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top_900: SIGNOFF PASS sched_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release bars::

  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  sched_slice_900 --release: SIGNOFF PASS sched_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  sched_top_900 --release: SIGNOFF PASS sched_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The own checks passed on both grades (flat timing, scan shift on 4 and 20
chains, the reset run, targets, cells by class, spare reach, spare clock
and the final equivalence, EQUIVALENT on both levels). ``make handoff``
wrote ``build/handoff`` with a manifest naming 9136d69.

The tops against release 1.5 (runs 73 and 75), from sign-off's figures:

==================  ======================  ======================
Figure              top 800 (1.5 / 1.5.2)   top 900 (1.5 / 1.5.2)
==================  ======================  ======================
setup at SS, ps     +11.8 / +16.6           +12.5 / +2.5
hold at FF, ps      +2.6 / +4.2             +2.7 / +7.0
cell area, um2      2,083.7 / 2,066.4       2,058.7 / 2,041.2
power, mW           225.06 / 224.92         252.99 / 252.96
synthesized cells   8,098 / 8,082           8,135 / 8,118
final cells         11,142 / 11,036         10,982 / 10,859
==================  ======================  ======================

The 900 MHz top's worst setup path at SS is the input ``scan_in[1]`` to
the first slice's scan input in the functional mode; flat timing across
both levels gives that grade +32.7 ps setup at SS and +5.4 ps hold at FF,
and the 800 MHz grade +14.3 ps and +4.4 ps. The spare pool of the 900 MHz
top has 18 islands (240 cells, one island on ``mgmt_clk``) against 21 in
1.5, since the islands go into the free sites of the new placement; every
register stays within 22.7 um of a spare of each kind.

The router's global routing of the tops ends with 17 (800 MHz) and 25
(900 MHz) overflowed tracks on its last pass; detailed routing ends with
no violation, and sign-off's routing and DRC checks pass. This was not
looked into further in this release.

Mutants and coverage of both tops are as in release 1.5: survivors 6 and
106, lines 99.8% and branches 99.7%.

CI: ``.ci/run`` on a fresh clone of 657cc71 with an empty ``HOME`` passed
27 of 27 steps, 08:34 to 09:50, at low priority beside the whole runs.
