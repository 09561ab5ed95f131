Clean sign-off of the frozen design
===================================

Both levels were rebuilt from a clean checkout of commit fcf9253 with an
empty build folder, by ``make signoff SIGNOFF_RUN_FLAGS=--record``. The run
took 50 minutes and ended in::

  sched_slice: SIGNOFF PASS sched_slice: 28 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults, record
  sched_top: SIGNOFF PASS sched_top: 29 passed; not applicable: frozen,
  antenna, rebuilt, faults, record
  every target met
  sign-off passed at both levels

Rows 15 and 16 of the runs table are this run. Its ``runs/signoff.csv`` and
the layout pictures in ``doc/images`` are committed from it.

Changes since the rebuild at RTL freeze
---------------------------------------

The slice's internal assertions are back in its RTL, armed once the reset
has been asserted for four cycles. Synthesis gives the same netlist, so the
slice's layout equals that of run 12, figure for figure. Gate simulation
from random start states passed 20 of 20 items at both levels with the
assertions in place.

Flat timing now judges every port path. On the layout of run 14 it failed
at the fast corner::

  hold_slack_ns -0.0036
  input_hold_slack_ns -0.0036      (pull_worker[7] to u_dispatcher.pull_worker_q[7])

The flat session counts the ports from the mean clock arrival over the
registers of both levels (215.4 ps at FF), while the top's repair counted
them from the mean of the top's own registers (258.8 ps), so the pull
inputs were 43 ps short of hold delay at the block's reference. The top's
constraints now hold the pull inputs from 60 ps earlier while the slices are
read as their views (Budgets, "Port budgets"). The top's repair added 155
hold buffers on the 16 pull inputs.

=============================  ==============  ==============
Figure                         Run 14          Run 16
=============================  ==============  ==============
top cells                      13,629          13,784
top setup, SS (sign-off)       +76.5 ps        +7.5 ps
top hold, FF (sign-off)        +10.1 ps        +11.3 ps
flat input hold, FF            -3.6 ps         +11.7 ps
flat input setup, SS           --              +40.6 ps
flat register setup, SS        +59.8 ps        +49.5 ps
flat register hold, FF         +9.5 ps         +9.5 ps
=============================  ==============  ==============

The top's worst setup path is now a pull input (``pull_credit[3]`` to
``u_dispatcher.pull_credit_q[3]``, +7.5 ps at SS), which runs through the
seven hold buffers that the fast corner needs. In the flat design, against
the block's reference, the same input has +40.6 ps.

Flat timing
-----------

``make flat-timing``, each mode at the slow and fast corner, every path
judged (slacks in ns):

============  =======  =======  ===============  ===============  ==============  ==============
Run           Setup    Hold     Register setup   Register hold    Input hold      Output hold
============  =======  =======  ===============  ===============  ==============  ==============
func, slow    0.0406   0.0259   0.0495           0.0259           0.0412          0.1034
func, fast    0.2227   0.0095   0.4290           0.0095           0.0117          0.0447
shift, slow   1.0380   0.0259   1.0380           0.0259           0.0412          0.1034
shift, fast   1.1446   0.0095   1.1446           0.0095           0.0117          0.0447
============  =======  =======  ===============  ===============  ==============  ==============

Every run read 18,339 registers, with no unlinked cell and no unannotated
net.

Other own checks
----------------

- scan shift: 4 chains of the slice and 20 chains of the top, 0 of 64 bits
  wrong in each (``scan shift passed on 20 chains``)
- four-state reset run: no control output unknown after reset
- targets: slice utilization 53.6%, channels 10.79 to 10.84 um, SLVT 0.7%
  (slice) and 8.8% (top), IR drop 1.72% (VDD) and 1.96% (VSS) summed over
  both levels

Not run here: the release bars, which were run afterwards on this build
(``release.rst``).
