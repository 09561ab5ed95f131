Reset fix on the routed top
===========================

The reset fix of release 1.1 (Plan, "Reset fix (release 1.1)") was applied by
``make eco-top`` to the routed top of release 1.0.1, on the patched slices,
in the development build of commits aed18fc to 5bd7f90. A whole sign-off run
of ``sched_top_eco`` followed (row 31 of the runs table). The release build
repeats the stage from a clean checkout (``runs/release_1_1.rst``).

The stage
---------

Synthesis of the patched top gave 8,163 cells and 3,328 registers, three
more than release 1.0.1 (``u_mgmt_reset_core.first_stage``,
``u_mgmt_reset_core.rst`` and ``u_reg_port.mgmt_wait``). The scan netlist
step gave the new flops the chains of the routed top. The netlist change on
the routed database found 16 of 14,663 inputs of registers, blocks and
output ports with another signal, proved 608 nets of the new netlist equal
to nets of the layout and brought in 5 gates of the new netlist (the
router's messages are quoted in ``tools/README.rst``, "Top ECO"). The
project's count of the stage::

  cells added 13, removed 4, resized 0, moved 0

The 13 new cells are the three flops and ten gates of the core side's
request path. The four removed cells are the old gates of that path and one
hold buffer that fed it. Placement moved no other cell, and routing ended
with no violation.

=====================  ========  ========  ===========================================
Register               Chain     Flops     Place in the chain
=====================  ========  ========  ===========================================
both new synchronizer  17        1,082     after ``u_core_reset.rst``, at its start
flops
``mgmt_wait``          18        1,080     after ``u_reg_port.core_state[1]``
=====================  ========  ========  ===========================================

Failures and fixes
------------------

The scan netlist step first stopped on the name of the wait flop, which
synthesis had called ``u_reg_port.mgmt_wait$_DFFE_PP_`` and not
``$_DFF_P_``::

  --follow u_reg_port.mgmt_wait$_DFF_P_=u_reg_port.core_state[1]$_SDFFE_PP0P_:
  u_reg_port.mgmt_wait$_DFF_P_ is no new register or
  u_reg_port.core_state[1]$_SDFFE_PP0P_ no frozen scan flop

Without ``--follow`` the step chains a new register after the frozen one of
the closest name, which for ``u_mgmt_reset_core`` is ``u_mgmt_reset`` on the
management chain, so each new flop is placed by hand on a chain of
``clk``.

The first repair used the top's own margins of 20 ps (setup) and 15 ps
(hold). After routing, the flow read 17.5 ps of setup at SS and 2.9 ps of
hold at FF. The repair found one setup end and 45 hold ends under those
margins and inserted one rebuffer and 48 hold buffers.

Only one of the 45 hold ends was new (the scan input of ``mgmt_wait``, at
2.9 ps). The others were the top's own input paths from ``reg_addr``,
``reg_wdata`` and ``pull_credit`` and some scan paths, which the routed top
of 1.0.1 had left at 10.6 to 15 ps. One buffer on the input path of
``pull_credit[1]`` took the flow's setup there from over 29 ps to 9.2 ps.
The margins of the ECO are now 10 ps and 5 ps, below what the routed top
ended with, so the repair touches only what the change made worse. The
second repair added one hold buffer (``hold6078``, on the scan input of
``mgmt_wait``), and the flow's figures are those of release 1.0.1.

=========================  ===============  ===============
Flow's own timing          Margins 20, 15   Margins 10, 5
=========================  ===============  ===============
setup, SS                  +9.2 ps          +17.5 ps
hold, FF                   +15.1 ps         +10.6 ps
cells added by repair      49               1
sign-off setup, SS         +7.3 ps          +10.7 ps
sign-off hold, FF          +14.2 ps         +11.3 ps
=========================  ===============  ===============

The equivalence check first failed to start, since the checker runs in its
own folder and the patched slice's view was given by a relative path. With
that path absolute and ``clk`` as the only clock, as for the slice, it ended
without an answer, because the registers of ``mgmt_clk`` never ticked (498
registers of the reference stayed unknown). With both clocks listed, and so
with glitches on clocks and resets not looked for and the crossings left to
sign-off, the final netlist was proved equal to the patched RTL in about
three minutes. Against the RTL of release 1.0.1 the same proof finds a
difference at ``reg_rdata[10]`` (``make eco-top-equivalence-fails``). The
checker's verdicts are quoted in ``tools/README.rst``, "Top ECO".

Results
-------

The project's count against the routed top of 1.0.1 (``make eco-top-size``)::

  frozen cells 24223, final cells 24233
  added 14, removed 4, resized 0, reconnected 2
  eco size: PASS, 20 cells changed, 0.08% against at most 3%

On an oversized change the count gives 9.99% and fails (``make
eco-top-size-fails``). Scan shift passed on all 20 chains with the patched
slices. Rerun with the RTL patch's comment reworded (commit 8d3e1a4 and its
successors), the stage wrote a byte-identical DEF and netlist.

The whole sign-off of ``sched_top_eco`` (run 31)::

  PASS  frozen       7 of 7 items passed
        note: placement: frozen.except allows 4 changes
        note: clock_tree: frozen.except allows 3 changes
  PASS  crossings    7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  FAIL  levels       0 of 1 items passed
        fail sched_slice: build/signoff/sched_slice_eco/report.json says PASS,
        but changed since: build/eco/src/rtl/top/sched_reg_port.sv,
        build/eco/src/rtl/top/sched_top.sv
  PASS  goals        5 of 5 items passed
  FAIL  record       18 of 20 items passed
        fail listed: 1 figures are not in runs/signoff.csv (--record writes
        them): eco_cells_changed
        fail excepted_endpoints: 344, recorded as 340 (within 0.02)
  SIGNOFF FAIL sched_top_eco (not signed off): 29 passed; failed: levels,
  record; not applicable: antenna, rebuilt, faults

Both failures belong to the development build. The slice's run was older
than the patched sources, which its bench compiles, and the figures of
release 1.0.1 stood in ``runs/signoff.csv``. The release build runs the slice
ahead of the top and records the figures. The new crossing was taken by its
own entry (``reset/mgmt_rst_n`` into ``u_mgmt_reset_core.first_stage``), and
its path from the pin reads 1,104 ps of slack against the 1,250 ps maximum
delay at SS.

================================  ================  ================
Figure (sign-off)                 Run 30 (1.0.1)    Run 31
================================  ================  ================
synthesized cells                 8,048             8,163
registers                         3,325             3,328
placed cells                      13,784            13,794
setup, SS                         +7.5 ps           +10.7 ps
hold, FF                          +11.3 ps          +11.3 ps
clock latency, SS                 421.6 ps          421.7 ps
port registers from mean          6.8 ps            6.7 ps
IR drop, worst rail               1.49%             1.49%
power                             224.2 mW          224.2 mW
timed / excepted ends             15,422 / 340      15,434 / 344
cells added, removed              --                14, 4
nets rerouted                     --                33
================================  ================  ================

The worst setup path is the same in both runs, from ``pull_credit[3]`` to
``u_dispatcher.pull_credit_q[3]``, and gained 3.2 ps from wires that the
router moved. The worst hold path is also unchanged (``reg_addr[7]``).
Flat timing across both levels with the patched top gives +40.0 ps of setup
at SS and +10.2 ps of hold at FF (``make eco-flat-timing``), against +39.5
and +10.2 ps with the top of 1.0.1. Coverage stays at 100% of lines and
branches, and the mutant draw and its two survivors are those of release
1.0.1.

Not checked here: the whole runs of the slice and the own checks' targets,
which read the slice's run, wait for the release build.
