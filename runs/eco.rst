Late change on the routed slice
===============================

The late change (Plan, "After the late change") was applied by ``make eco``
to the routed slice of the clean build of commit fcf9253 (run 15), and the
top was timed on the patched views by ``make eco-top``, at commit f048942.
Both patched configurations then had a whole sign-off run with
``--record``. Rows 17 and 18 of the runs table are these runs.

Slice (run 17)
--------------

The RTL patch removes the held enqueue and adds no logic. Synthesis of the
patched RTL gave 18,456 cells against 18,879, and the scan netlist step
found 10 registers removed and none added (``u_hold.emptied_valid`` and
``u_hold.emptied_queue[8:0]``). The netlist change on the routed database
removed the 31 cells of the hold's cone and its clock leaf buffer, and
added one tie cell. Repair on the extracted layout added four hold buffers
on frozen scan paths that read 9.4 ps against the 10 ps margin, and one
slew buffer. Detailed routing ended with no violation.

The project's count against the frozen database (``make eco-size``)::

  frozen cells 26585, final cells 26560
  added 6, removed 31, resized 0, reconnected 16
  eco size: PASS, 53 cells changed, 0.20% against at most 3%

On an oversized change (every tenth cell's flavour swapped) the same script
gives 9.99% and fails, as ``make eco-size-fails`` requires. The equivalence
check proved the ECO netlist equal to the patched RTL (``Verdict:
EQUIVALENT``), and the same check against the frozen RTL fails. Scan shift
passed on the 4 chains (937, 936, 928 and 934 flops), and the LEF equals the
frozen one.

The whole sign-off of ``signoff/sched_slice_eco.toml``::

  SIGNOFF PASS sched_slice_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record
  PASS  frozen       6 of 6 items passed
        note: placement: frozen.except allows 31 changes
  PASS  goals        3 of 3 items passed     (eco_cells_changed = 37, at most 707)

=========================  ============  ============
Figure (sign-off)          Run 15        Run 17
=========================  ============  ============
cells                      23,578        23,553
synthesized cells          18,879        18,456
registers                  3,745         3,735
setup, SS                  +79.1 ps      +80.0 ps
hold, FF                   +9.2 ps       +9.5 ps
clock latency, SS          188.1 ps      188.0 ps
port registers from mean   16.0 ps       16.1 ps
IR drop, worst rail        0.48%         0.48%
power                      51.7 mW       51.7 mW
lines, branches covered    100%, 100%    100%, 100%
mutants (all, control)     27/30, 16/20  29/30, 17/20
cells added, removed       --            6, 31
nets rerouted              --            81
=========================  ============  ============

Top (run 18)
------------

The frozen top was timed on the patched slice views in the flow's own
session (``make eco-top-timing``), with the top's extracted parasitics::

  slow: setup wns 17.5 ps, hold wns 33.2 ps
  fast: setup wns 211.9 ps, hold wns 10.6 ps

These equal the frozen top's final figures, because the change lies inside
the slices and does not reach their ports. The slice's LEF is the frozen one
byte for byte, so the top needed no reroute, and its database, netlist and
parasitics were taken as they are. Only the GDS was merged again with the
patched slice.

The whole sign-off of ``signoff/sched_top_eco.toml`` passed every check but
one::

  SIGNOFF FAIL sched_top_eco (not signed off): 29 passed; failed: frozen;
  not applicable: antenna, rebuilt, faults, record
  ERROR frozen       0 of 1 items passed, 9 s
        error run: frozen.start is the final layout itself

The frozen check refuses a start that equals the final layout, and here the
two are the same, because the top's layout is unchanged (a DEF written again
from the frozen database was byte-identical as well). A start of the frozen
database in place of its DEF cannot be read by the sign-off's OpenROAD
(``incompatible database schema revision 0.139 > 0.129``). The check is
therefore listed in ``signoff/pending`` with a reason that starts with
``tool:``, and ``make eco-top`` stands in for it: it compares the top's
final DEF with the frozen one and the patched slice's LEF with the frozen
LEF, byte for byte. With that row the run's verdict is SIGNOFF OPEN, so the
patched top is not signed off by the sign-off command. The levels check
passed on the patched slice's run 17, and the top's figures equal those of
run 16 (setup +7.5 ps at SS, hold +11.3 ps at FF, power 224.1 mW).

The ``tool:`` row was a mistake of the project, not of the command: a
``[frozen]`` table belongs to a level that takes a fix, and the top takes
none. From release 1.0.1 the patched top is signed off again on the frozen
top's own DEF and netlist with the patched slice views and GDS, without a
``[frozen]`` table (``release_1_0_1.rst``).

Flat timing and own checks
--------------------------

``make flat-timing`` with the patched slices (``ECO_CHECK_SETTINGS`` of
``flow/eco_top.mk``, slacks in ns):

============  =======  =======  ===============  ===============  ==============  ==============
Run           Setup    Hold     Register setup   Register hold    Input hold      Output hold
============  =======  =======  ===============  ===============  ==============  ==============
func, slow    0.0395   0.0278   0.0495           0.0278           0.0412          0.1023
func, fast    0.2221   0.0102   0.4290           0.0102           0.0117          0.0442
shift, slow   1.0380   0.0278   1.0380           0.0278           0.0412          0.1023
shift, fast   1.1446   0.0102   1.1446           0.0102           0.0117          0.0442
============  =======  =======  ===============  ===============  ==============  ==============

Scan shift passed on the 4 chains of the patched slice and on the 20 chains
of the top with the patched slices, the four-state reset run of the patched
RTL passed, and every target was met (utilization 53.6%, SLVT 0.7% and
8.8%, IR drop 1.72% and 1.96% summed).
