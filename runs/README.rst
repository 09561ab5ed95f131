Runs
====

The slice is built by ``make slice-place``, ``slice-cts``, ``slice-route``,
``slice-final``, ``slice-gds`` and ``slice-views``. Each row below is a run
that decided something. Setup is the worst slack at the slow corner and hold
the worst at the fast corner. Figures of the flow come from estimated wires
up to global routing and from extracted wires after it. Figures marked
sign-off are those of ``signoff run``. Overflow is that of global routing,
and DRC counts the router's own violations.

==  ======================  ====================  =======  ================  ========  ===  ======  ===========
#   Run                     Stage reached         Setup    Hold              Overflow  DRC  Cells   Utilization
==  ======================  ====================  =======  ================  ========  ===  ======  ===========
1   placement               placement             +101.7   -11.4 (ideal)     --        --   20,596  54.7%
2   abutted macro columns   detailed route        +37.2    +10.0             0         3    23,824  57.0%
3   mirrored upper macros   detailed route        +60.2    +10.1             0         7    24,157  57.2%
4   96 nm stack gap         placement             +42.1    -8.8 (ideal)      --        --   20,696  54.8%
5   first timing sign-off   final, sign-off       +79.0    +9.5              0         0    24,297  57.2%
6   final                   GDS, views, sign-off  +98.1    +8.4              0         0    24,138  57.2%
12  outline at RTL freeze   whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
15  clean sign-off          whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
17  late change (ECO)       whole sign-off, PASS  +80.0    +9.5              0         0    23,553  53.6%
19  patched, new bench      whole sign-off, PASS  +80.0    +9.5              0         0    23,553  53.6%
21  frozen, new bench       whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
23  release 1.0, frozen     whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
25  release 1.0, patched    whole sign-off, PASS  +80.0    +9.5              0         0    23,553  53.6%
27  release 1.0.1, frozen   whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
29  release 1.0.1, patched  whole sign-off, PASS  +80.0    +9.5              0         0    23,553  53.6%
32  release 1.1, frozen     whole sign-off, PASS  +79.1    +9.2              0         0    23,578  53.6%
34  release 1.1, patched    whole sign-off, PASS  +80.0    +9.5              0         0    23,553  53.6%
36  hold causes, probes     clock tree            +49.5    +5.4              --        --   21,188  --
37  margin 3, chains by     timing sign-off       +116.4   +2.4              0         --   20,986  54.6%
    leaf, port delay cells
38  margin 5, outline at    final                 +90.9    +1.7              0         --   21,300  54.0%
    13% growth
41  development build,      whole sign-off, FAIL  +66.2    +4.6              0         0    21,177  53.8%
    margin 8                (record alone)
42  release 1.2, frozen     whole sign-off, PASS  +66.2    +4.6              0         0    21,177  53.8%
44  release 1.2, patched    whole sign-off, PASS  +64.0    +7.7              0         0    21,153  53.8%
46  spare pool, metal-only  timing sign-off       +86.1    +5.2              0         0    21,509  54.1%
    ECOs, development
48  release 1.3, frozen     whole sign-off, PASS  +86.1    +5.2              0         0    21,509  54.1%
50  release 1.3, patched    whole sign-off, PASS  +85.4    +5.4              0         0    21,509  54.1%
52  900 MHz grade, g7,      whole sign-off, FAIL  +26.5    +6.4              0         0    21,342  54.1%
    development             (record alone)
54  first clean build of    whole sign-off, PASS  +86.1    +5.2              0         0    21,509  54.1%
    2d79002, 800 MHz,
    frozen
56  first clean build of    whole sign-off, PASS  +85.4    +5.4              0         0    21,509  54.1%
    2d79002, 800 MHz,
    patched
58  first clean build of    whole sign-off, PASS  +26.5    +6.4              0         0    21,342  54.1%
    2d79002, 900 MHz
60  release 1.4, 800 MHz,   whole sign-off, PASS  +86.1    +5.2              0         0    21,509  54.1%
    frozen
62  release 1.4, 800 MHz,   whole sign-off, PASS  +85.4    +5.4              0         0    21,509  54.1%
    patched
64  release 1.4, 900 MHz    whole sign-off, PASS  +26.5    +6.4              0         0    21,342  54.1%
66  clean build of          whole sign-off, PASS  +86.1    +5.2              0         0    21,509  54.1%
    f1be8f5, 800 MHz,
    frozen
68  clean build of          whole sign-off, PASS  +85.4    +5.4              0         0    21,509  54.1%
    f1be8f5, 800 MHz,
    patched
70  clean build of          whole sign-off, PASS  +26.5    +6.4              0         0    21,342  54.1%
    f1be8f5, 900 MHz
72  release 1.5, 800 MHz,   whole sign-off, PASS  +65.3    +4.4              0         0    21,852  54.4%
    one RTL
74  release 1.5, 900 MHz,   whole sign-off, PASS  +77.2    +4.1              0         0    22,809  54.2%
    one RTL
78  release 1.5.2, 800 MHz  whole sign-off, PASS  +65.3    +4.4              0         0    21,852  54.4%
80  release 1.5.2, 900 MHz  whole sign-off, PASS  +77.2    +4.1              0         0    22,809  54.2%
==  ======================  ====================  =======  ================  ========  ===  ======  ===========

Slacks are in ps. TNS is 0 in every run after placement, and setup TNS was 0
in both placements. The hold TNS of the placements is -969.3 ps and
-1,110.4 ps with ideal clocks. Rows 5 and 6 give the sign-off's slacks. The
flow's own figures for row 6 are +90.7 ps and +8.5 ps.

Row 36 ran the tree stage on the placement of release 1.1, which was 177.66
um wide, and gives run f of its record: the flow's estimates after the tree.
Rows 37 and 38 give the flow's final figures, and row 37 also sign-off's
slacks from ``--only slack,electrical,clocks``. Row 41 failed only the
record check, whose figures are those of release 1.1. Row 46 and row 47 of
the top give sign-off's slacks from ``--only slack,electrical,clocks,placement``
on the development build of the spare pool; the patched levels of that build
passed ``--only frozen,structure,crossings,equiv,rtl,routing``. The patched
rows of release 1.3 count the same cells as the frozen ones, since their
changes rewire the base and add no cell.

Records:

- ``place.rst``: rows 1 and 4
- ``stacked_macros.rst``: rows 2 to 4
- ``clock_tree.rst``: row 5
- ``final.rst``: row 6, with the sign-off verdict

Top
---

The top is built from its placement by ``make top-cts``, ``top-route``,
``top-final`` and ``top-gds``, on the slice's final views and GDS. Its rows
follow the rules above, at the top's own registers. The RTL of the top
changed between rows 8 and 9, from 12,068 to 8,069 synthesized standard
cells.

==  ==========================  ====================  =======  ========  ========  ===  ======  ===========
#   Run                         Stage reached         Setup    Hold      Overflow  DRC  Cells   Utilization
==  ==========================  ====================  =======  ========  ========  ===  ======  ===========
7   scan_en free for setup      clock tree            -161.7   +15.0     --        --   --      --
8   first timing sign-off       final, sign-off       +112.5   +9.9      0         0    17,110  52.9%
9   memories fed from above     whole sign-off        +103.5   +9.2      0         0    13,676  52.6%
10  dense mesh, nearest leaf    final                 +119.4   +9.8      0         0    13,300  52.6%
11  final                       whole sign-off        +104.4   +12.2     0         0    13,368  52.6%
13  slices at RTL freeze        whole sign-off        +76.1    +10.0     0         0    13,610  55.4%
14  scan_en slew repair         whole sign-off, PASS  +76.5    +10.1     0         0    13,629  55.4%
16  pull hold from the block    whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
18  patched slices              whole sign-off, FAIL  +7.5     +11.3     0         0    13,784  55.4%
20  patched slices, new bench   whole sign-off, OPEN  +7.5     +11.3     0         0    13,784  55.4%
22  frozen, new bench           whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
24  release 1.0, frozen         whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
26  release 1.0, patched        whole sign-off, OPEN  +7.5     +11.3     0         0    13,784  55.4%
28  release 1.0.1, frozen       whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
30  release 1.0.1, patched      whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
31  reset fix (ECO), dev build  whole sign-off, FAIL  +10.7    +11.3     0         0    13,794  55.4%
33  release 1.1, frozen         whole sign-off, PASS  +7.5     +11.3     0         0    13,784  55.4%
35  release 1.1, patched        whole sign-off, PASS  +10.7    +11.3     0         0    13,794  55.4%
38  channels of 5.4 um, chains  final                 +20.3    -1.7      0         0    10,928  58.2%
    by leaf, margin 3
39  memories aim 20 ps early,   final                 +30.4    +3.0      0         0    10,732  58.2%
    port cells under 10 ps
40  RVT delay cells on pull     final                 +7.9     +1.0      0         0    10,824  58.2%
    inputs, margin 5
41  development build, SLVT     whole sign-off, FAIL  +18.9    +0.5      0         0    10,649  58.2%
    delay cells, margin 8       (levels, record)
43  release 1.2, frozen         whole sign-off, PASS  +18.9    +0.5      0         0    10,649  58.2%
45  release 1.2, patched        whole sign-off, PASS  +19.5    +2.1      0         0    10,658  58.2%
47  spare pool, metal-only      timing sign-off       +22.5    +8.1      0         0    11,100  58.3%
    ECOs, development
49  release 1.3, frozen         whole sign-off, PASS  +22.5    +8.1      0         0    11,100  58.3%
51  release 1.3, patched        whole sign-off, PASS  +26.6    +8.1      0         0    11,100  58.3%
53  900 MHz grade, g7,          24 checks, PASS       +40.6    +2.7      0         0    11,206  58.3%
    development                 (partial)
55  first clean build of        whole sign-off, PASS  +22.5    +8.1      0         0    11,100  58.3%
    2d79002, 800 MHz, frozen
57  first clean build of        whole sign-off, PASS  +26.6    +8.1      0         0    11,100  58.3%
    2d79002, 800 MHz, patched
59  first clean build of        whole sign-off, PASS  +40.6    +2.7      0         0    11,206  58.3%
    2d79002, 900 MHz
61  release 1.4, 800 MHz,       whole sign-off, PASS  +22.5    +8.1      0         0    11,100  58.3%
    frozen
63  release 1.4, 800 MHz,       whole sign-off, PASS  +26.6    +8.1      0         0    11,100  58.3%
    patched
65  release 1.4, 900 MHz        whole sign-off, PASS  +40.6    +2.7      0         0    11,206  58.3%
67  clean build of f1be8f5,     whole sign-off, PASS  +22.5    +8.1      0         0    11,100  58.3%
    800 MHz, frozen
69  clean build of f1be8f5,     whole sign-off, PASS  +26.6    +8.1      0         0    11,100  58.3%
    800 MHz, patched
71  clean build of f1be8f5,     whole sign-off, PASS  +40.6    +2.7      0         0    11,206  58.3%
    900 MHz
73  release 1.5, 800 MHz,       whole sign-off, PASS  +11.8    +2.6      0         0    11,142  58.4%
    one RTL
75  release 1.5, 900 MHz,       whole sign-off, PASS  +12.5    +2.7      0         0    10,982  58.8%
    one RTL
76  release 1.5.1, 800 MHz,     crossings alone,      --       --        --        --   --      --
    new crossing reason         PASS (partial)
77  release 1.5.1, 900 MHz,     crossings alone,      --       --        --        --   --      --
    new crossing reason         PASS (partial)
79  release 1.5.2, 800 MHz,     whole sign-off, PASS  +16.6    +4.2      17        0    11,036  58.4%
    acknowledge mend
81  release 1.5.2, 900 MHz,     whole sign-off, PASS  +2.5     +7.0      25        0    10,859  58.7%
    acknowledge mend
==  ==========================  ====================  =======  ========  ========  ===  ======  ===========

Slacks are in ps, and TNS is 0 in every row after row 7. Row 7 is the tree
stage on estimated wires, and rows 8, 9 and 11 give the sign-off's slacks.
The flow's own figures for row 11 are +72.0 ps and +9.5 ps. Rows 38 to 40
give the flow's final figures and row 41 sign-off's. Row 41 failed the
levels check, because the slice's run of row 41 failed its record check, and
its own record check, whose figures are those of release 1.1.
Row 53 ran sign-off with ``--only`` on 24 checks (every check but lock,
coverage, mutants, size and record, and levels, which needs the slice's
verdict, whose run of row 52 missed only its record), in a folder of its
own; every one passed.

Records:

- ``top_clock_tree.rst``: rows 7 to 11
- ``top_ir.rst``: rows 9 to 11
- ``top_final.rst``: row 11, with the sign-off verdict
- ``freeze.rst``: rows 12 to 14, the rebuild at RTL freeze, with both
  verdicts and the own checks
- ``closure.rst``: rows 15 and 16, the clean sign-off of commit fcf9253,
  with flat timing that judges the port paths
- ``release.rst``: the release bars on rows 15 and 16
- ``eco.rst``: rows 17 and 18, the late change on the routed slice and the
  top with the patched slices (commit f048942)
- ``eco_test.rst``: the late-change test on the frozen and the patched RTL
- ``grant_rate_cycles.rst``: the grant_rate run's cycle count in the two
  simulators, made the same by a testbench fix (commit 2e37abb)
- ``final.rst``: rows 19 to 22, the four configurations run whole again with
  the extended testbench (commit b6b6f6d)
- ``release_1_0.rst``: rows 23 to 26, release 1.0 from a clean checkout of
  commit 5d58d5e (``make signoff``, ``make release``, ``make handoff``)
- ``release_1_0_1.rst``: rows 27 to 30, release 1.0.1 from a clean
  checkout of commit 08390b9, with the patched top signed off without a
  ``[frozen]`` table
- ``mutant_proofs.rst``: the bounded proofs of the two surviving top
  mutants (``make mutant-proofs``)
- ``response_window.rst``: the grant due in the third cycle of a core reset,
  on the RTL and on copies that stop responses a cycle early or late
- ``powerup_run.rst``: the power-up run of release 1.1 on the RTL with and
  without the reset fix (``make powerup-fails``)
- ``eco_top.rst``: row 31, the reset fix of release 1.1 as an ECO on the
  routed top, with its failures and fixes; the verdict's two failures
  belong to the development build
- ``baseline_1_1.rst``: the cells of release 1.1 by class, with sign-off's
  power of each, the baseline of release 1.2
- ``hold_recovery.rst``: rows 36 to 41, hold repair at its causes, the
  margins from the measured correlation and the outlines derived again
- ``release_1_2.rst``: rows 42 to 45, release 1.2 from a clean checkout of
  commit a22ad51, with the late change and the reset fix on the new frozen
  layouts
- ``spare_pool.rst``: rows 46 and 47, where the spare islands go and how the
  metal-only changes are routed without touching the upper layers
- ``speed_grade_900.rst``: rows 52 and 53, the 900 MHz grade from release
  1.3's flow at 1.111 ns to its closure, the worst paths by class and what
  each fix gained (builds g0 to g7)
- ``release_1_4.rst``: rows 60 to 65, release 1.4 from a clean checkout of
  commit d314127, the four configurations of 1.3 and the 900 MHz grade;
  rows 54 to 59, a first clean build of commit 2d79002 on an earlier
  machine, whose release bars the machine's stop cut short
  rows 66 to 71, a clean build of commit f1be8f5 after the release, with
  the spare mapping by clock and the DEF in the hand-off
- ``release_1_5.rst``: rows 72 to 75, release 1.5 from a clean checkout,
  with the late change and the reset fix in the RTL, the three faults at the
  ports that it mends, and the first run of row 74, which failed its bench
- ``release_1_5_1.rst``: rows 76 and 77, release 1.5.1, a change of text
  on release 1.5's build, with the crossings check on the top's new
  configuration in both grades
- ``release_1_5_2.rst``: rows 78 to 81, release 1.5.2 from a clean
  checkout, with the register port's acknowledge mend and both grades'
  tops laid out again; the overflow of rows 79 and 81 is the router's
  global-routing count at its end
- ``release_1_3.rst``: rows 48 to 51, release 1.3 from a clean checkout of
  commit 6a35a51, with the spare pool in both levels and the late change and
  the reset fix made by rewiring alone
- ``release_1_1.rst``: rows 32 to 35, release 1.1 from a clean checkout of
  commit 4f17574, with the patched top signed off against the routed top of
  1.0.1 by its ``[frozen]`` table, and the whole state
  compared by backdoor after each episode (``make powerup-backdoor``)
