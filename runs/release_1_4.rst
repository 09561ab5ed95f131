Release 1.4
===========

Release 1.4 is built from commit d314127. It keeps the four 800 MHz
configurations of release 1.3 and adds a 900 MHz grade of the same function
(``sched_slice_900``, ``sched_top_900``; Plan, "900 MHz grade";
``runs/speed_grade_900.rst``). A fresh clone of that commit with an empty
build folder ran::

  make slice-gds slice-views; make top-gds; make eco eco-top
                                               07:13 to 07:22
  make GRADE=900 slice-gds slice-views; make GRADE=900 top-gds
                                               07:13 to 07:18
  make signoff SIGNOFF_RUN_FLAGS=--record     07:22 to 10:37
  make release                                 10:32 to 12:53:21 (five of the six bars; below)
  make handoff                                 10:38 to 10:44
  signoff run signoff/sched_top.toml --release  13:24:41 to 13:57:24, next session (below)

The first two lines ran side by side, each grade in its own build folders,
after ``make eco-sources`` had written the patched sources that both read;
they are the layout steps that ``make signoff`` runs first, one after the
other. ``make signoff`` then found every stage current, ran the checks of
both ECOs, the six whole runs one at a time and its own checks. ``make
release`` started once the six whole runs had ended, while ``make signoff``
ran its own checks, and ``make handoff`` once ``make signoff`` had ended.
``--record`` wrote the main figures into ``runs/signoff.csv``; the file
came out as committed. Rows 60 to 65 of the runs table are the six whole
runs.

Commit d314127 differs from commit 2d79002, from which a first clean build
ran on an earlier machine (rows 54 to 59), only in documents, pictures, the
runs record and a comment and a picture step of ``make doc-pictures``.
That build's whole runs all passed, and its release bars passed on the
grade's two configurations and on ``sched_slice`` before the machine was
stopped; its build folder went with the machine, so the release is the
build of d314127.

Build
-----

Every stage of both grades and of both ECOs was built again from the
sources. The final DEFs of the 800 MHz slice and top, frozen and patched,
are byte for byte those that release 1.3's commit 6a35a51 built again on
this machine in a clean checkout of its own (below, "Earlier releases"),
and the slice's GDS too; the top's GDS differs from that build's only in
the date fields of its library and structure headers (279 records, same
length). The grade's sign-off figures are those of the first clean build
and of the development build g7 (``runs/speed_grade_900.rst``). The spare
pools, from the layout logs::

  sched_slice      spares: 22 islands added to 0, 9 of them on grid points, 308 cells, 115 other cells moved
  sched_top        spares: 21 islands added to 0, 13 of them on grid points, 294 cells, 73 other cells moved
  sched_slice_900  spares: 22 islands added to 0, 8 of them on grid points, 308 cells, 0 other cells moved
                   spares: 1 islands added to 22, 0 of them on grid points, 14 cells, 0 other cells moved
  sched_top_900    spares: 20 islands added to 0, 12 of them on grid points, 268 cells, 0 other cells moved
                   spares: 2 islands added to 20, 0 of them on grid points, 28 cells, 0 other cells moved

The top's 20 first islands of the grade include the ``mgmt_clk`` island (a
tie cell and a flop). The grade's threshold-voltage stage swapped no cell
at either level in this build (slice +29.3 ps, top +47.3 ps before it, at
SS on extracted wires); its swaps in the closure were those of build g6.

The grade's routed pictures, drawn from this build (``make GRADE=900
slice-routed-picture top-routed-picture``) and scaled as ``make
doc-pictures`` scales them, differ in no pixel from those committed in
``doc/images``, which were drawn from the development build (ImageMagick's
``compare -metric AE``: 0 and 0).

Whole runs (``make signoff``)
-----------------------------

===  ====================  =============================
#    Configuration         Verdict
===  ====================  =============================
60   ``sched_slice``       SIGNOFF PASS, 28 passed
61   ``sched_top``         SIGNOFF PASS, 29 passed
62   ``sched_slice_eco``   SIGNOFF PASS, 29 passed
63   ``sched_top_eco``     SIGNOFF PASS, 30 passed
64   ``sched_slice_900``   SIGNOFF PASS, 28 passed
65   ``sched_top_900``     SIGNOFF PASS, 29 passed
===  ====================  =============================

``make signoff`` ended with ``sign-off passed on all 6 configurations``.
The checks not applicable are those of 1.3 (frozen at an unpatched level,
antenna, rebuilt, faults, and levels at a slice), and record, which a
``--record`` run writes. The figures of runs 60 to 63 equal release 1.3's
(runs 48 to 51). The grade's:

=========================  ===================  ===================
Figure                     ``sched_slice_900``  ``sched_top_900``
=========================  ===================  ===================
setup at SS                +26.5 ps             +40.6 ps
hold at FF                 +6.4 ps              +2.7 ps
cell area                  3,182.1 um2          2,090.5 um2
power (``power_mw``)       58.08 mW             251.98 mW
synthesized cells          18,621               8,155
enqueue / grant rate       450 / 450 M/s        450 / 450 M/s
pull-to-grant              11 cycles            11 cycles
=========================  ===================  ===================

The own checks of ``make signoff`` on the grade (``make GRADE=900 ...``,
results in ``build/checks/900``)::

  flat timing   func SS setup +44.4 ps, FF hold +5.1 ps; shift +876.2 / +5.1 ps
                clk's mean at FF: both levels 206.7 ps, top's own 202.2 ps, pull registers 202.0 ps
  scan shift    passed on 4 chains (slice), 20 chains (top)
  reset run     BENCH PASS, pull-to-grant 11 cycles
  targets       utilization 54.1%; channels 5.37, 5.42, 5.42 um
                SLVT 1907 of 21342 cells (8.9%), 1656 of 11206 (14.8%)
                IR drop VDD: slice 0.66% and top 1.64%, 2.30%; VSS: 0.67% and 1.54%, 2.21%
  spare reach   PASS at both levels (worst 23.5 um slice, 22.6 um top)
  equivalence   slice and top final netlists EQUIVALENT to the patched RTL

Worst paths of ``sched_top_900`` (sign-off's timing reports, functional
mode), the clock paths cut short::

  Startpoint: scan_in[6] (input port clocked by clk)
  Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)
                                0.5555    0.9351 v input external delay
       1   13.9665    0.0443    0.0262    0.9613 v scan_in[6] (in)
       1    9.6512    0.0350    0.0344    0.9957 v rebuffer1085/Y (BUFx3_ASAP7_75t_SL)
       1    8.4628    0.0464    0.0551    1.0508 v rebuffer186/Y (BUFx2_ASAP7_75t_L)
       1    7.7369    0.0495    0.0699    1.1207 v load_slew2959/Y (BUFx2_ASAP7_75t_R)
       1    8.9229    0.0315    0.0387    1.1594 v rebuffer184/Y (BUFx3_ASAP7_75t_SL)
                      0.0341    0.0050    1.1644 v u_slice1/scan_in[2] (sched_slice)
                                          0.0406   slack (MET)      setup, SS

  Startpoint: u_dispatcher.write_data[5]$_DFF_P_ (clocked by clk)
  Endpoint: u_dispatcher.u_worker_table.g_2048x39.u_macro
       3    2.0652    0.0153    0.0345    0.2267 ^ u_dispatcher.write_data[5]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
       3    1.7271    0.0117    0.0078    0.2345 v _08860_/Y (INVx1_ASAP7_75t_L)
       1   13.2927    0.0421    0.0229    0.2575 v _09833_/Y (AND2x2_ASAP7_75t_R)
                      0.0473    0.0154    0.2728 v u_dispatcher.u_worker_table.g_2048x39.u_macro/wd_in[5] (fakeram7_2048x39)
                                          0.0027   slack (MET)      hold, FF

The top's worst setup path is a scan input into slice 1 in the functional
mode, 300 um from the south edge, and its worst hold path the worker
table's write data, whose fakeram input needs 50 ps of hold at every corner.

Release bars
------------

The release bars ran with ``make release``'s command, folder and log for
each configuration (``signoff run --release``, ``build/signoff/release_NAME``,
``build/checks/release_NAME.log``), from a script that started them once
the six whole runs had ended, the grade's two first, one at a time, and
started none that could not end before this session had to land::

  sched_slice_900 --release: SIGNOFF PASS sched_slice_900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (10:32:54 to 10:56:03)
  sched_top_900 --release: SIGNOFF PASS sched_top_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (10:56:03 to 11:35:30)
  sched_slice_eco --release: SIGNOFF PASS sched_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults  (11:35:30 to 11:58:08)
  sched_top_eco --release: SIGNOFF PASS sched_top_eco: 31 passed; not applicable: antenna, rebuilt, faults  (11:58:08 to 12:33:27)
  sched_slice --release: SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults  (12:33:27 to 12:53:21)

The sixth bar, ``sched_top``'s, could not end before that session had to
land and was not started then. It ran in the next session on the same
machine, checkout and build folder, with the same command, folder and log.
``git status`` of the checkout was clean, no file of the build folder had
changed between the fifth bar's end and the sixth bar's start (by
modification time), and the sixth wrote only its own folder and log::

  sched_top --release: SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults  (13:24:41 to 13:57:24)

With it the release bars passed on all six configurations of this build,
and ``runs/signoff.csv`` stayed as committed. The six were run one at a
time by the release script rather than by one ``make release``, whose loop
would have run the same six commands in turn.

Hand-off
--------

``make handoff`` wrote 80 files: the 56 of release 1.3 (frozen and patched
views of both levels, and each change's changed-mask list, spare map and
base picture) and 24 of the grade under ``build/handoff/900`` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF at each corner, functional and
shift SDC headed by the grade's settings, and database, for each level).
The manifest names commit d31412708dce with no uncommitted change:
``--record`` rewrote ``runs/signoff.csv`` as committed.

The hand-off has no DEF, which release 1.4's list of views names: the
layout goes out as GDS and database only. Commit fe0a753 adds each level's
final DEF to ``make handoff``. Its ``make handoff``, run in a checkout of
d314127 with that change on a copy of this build's layout folders (10:52 to
11:06), wrote 86 files: the six DEFs are byte for byte the final DEFs of
this build, and the other 80 files equal this hand-off's but for the top GDS
files' date fields and the run times in the changed-mask lists. That
hand-off is a check of the rule, not the release's.

Clean build of f1be8f5, after the release
-----------------------------------------

Commit f1be8f5 adds the spare mapping by clock (``runs/spare_pool.rst``,
"Spare flops by clock") on top of the DEF in ``make handoff`` (fe0a753) and
this record's documents. A fresh clone of it with an empty build folder of
its own ran, on this machine, the same layout steps side by side (14:03 to
14:13), ``make signoff SIGNOFF_RUN_FLAGS=--record`` (14:13 to 16:37) and
``make handoff`` (16:37 to 16:41)::

  sched_slice: SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top: SIGNOFF PASS sched_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  sched_slice_eco: SIGNOFF PASS sched_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  sched_top_eco: SIGNOFF PASS sched_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  sched_slice_900: SIGNOFF PASS sched_slice_900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  sched_top_900: SIGNOFF PASS sched_top_900: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  sign-off passed on all 6 configurations

These are rows 66 to 71 of the runs table. The six whole runs took 21, 34,
15, 29, 15 and 27 minutes, with the machine to themselves. ``make
signoff``'s own checks, ``make spare-clock`` among them, passed on the
frozen, the patched and the grade's design; the spare-clock probes gave the
lines of ``runs/spare_pool.rst`` on the frozen and the grade's top.
``--record`` rewrote ``runs/signoff.csv`` as committed.

The final DEFs of all six layouts are byte for byte those of the release
build of d314127, and so are the patched databases of both ECOs, which the
new mapping wrote with the same spares.

``make handoff`` wrote 86 files, with a manifest naming commit
f1be8f5324f0 with no uncommitted change: the 80 of the release's hand-off
and each level's final DEF, frozen, patched and in the grade. Each of the
six DEFs is byte for byte the release build's final DEF of that layout. Of
the other 80, 75 are byte for byte the release's; the three top GDS files
differ only in the date fields of their library and structure headers (279,
279 and 287 records, same lengths), and the two changed-mask lists only in
the line that gives the comparison's run time.

The release bars were not run on this build; the session had to land
first. Release 1.4 stays the build of d314127, whose hand-off lacks the
DEF; this build's hand-off carries the same views with the DEFs.

Earlier releases
----------------

Fresh clones of commit 6a35a51 (release 1.3) and commit a22ad51 (release
1.2), each with an empty build folder of its own, ran ``make slice-gds
slice-views``, ``make top-gds`` and ``make eco eco-top`` on this machine
beside the release build (07:24 to 07:35 and 07:35 to 07:44), with no
error. Both ECOs' checks in those steps passed in each: the change's size
(1.3: 7 and 19 cells reconnected; 1.2: 50 of the slice's and 17 of the
top's instances, as release 1.2 recorded), the patched final netlists
proved equal to the patched RTL (``EQUIVALENT`` twice) and scan shift on
4 and 20 chains. Release 1.3's final DEFs, frozen and patched, are byte for
byte those of release 1.4's 800 MHz configurations (above). Their whole
sign-off runs were not repeated from those commits; their records are runs
48 to 51 and 42 to 45.

CI
--

``.ci/run`` on a fresh clone of commit d314127 with an empty ``HOME``: 27
of 27 steps passed in 41 minutes (07:48 to 08:29), the release build's
whole runs sharing the machine. The grade adds its slice through placement
and its early sign-off, and the path classes' failing input.

After the release, ``.ci/run`` on a fresh clone of commit e3475dc with an
empty ``HOME`` passed 27 of 27 steps in 21 minutes (16:49 to 17:11), with
the machine to itself.
