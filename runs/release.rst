Release bars on the frozen design
=================================

``signoff run --release`` was run on both levels of the clean build of
commit fcf9253 (runs 15 and 16), each with a folder of its own, one after
the other::

  signoff run signoff/sched_slice.toml --release --out build/signoff/release_sched_slice
  signoff run signoff/sched_top.toml --release --out build/signoff/release_sched_top

Both ended in SIGNOFF PASS, so no release bar fails on the frozen design::

  SIGNOFF PASS sched_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sched_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release run also compares the main figures with ``runs/signoff.csv``
(``record``), which passed 19 of 19 items at the slice and all items at the
top. The checks that had nothing to judge were the same as in the whole
runs: no configuration freezes anything, ASAP7 has no antenna rules, no
committed view is listed under ``rebuilt``, the slice holds no hardened
block, and no project fault is listed under ``faults``.

The patched slice was run with ``--release`` after its whole run 19, at
commit d9256db on the same build::

  signoff run signoff/sched_slice_eco.toml --release --out build/signoff/release_sched_slice_eco
  SIGNOFF PASS sched_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The patched top was not run with ``--release``. A release allows no open
item, and its frozen check stands open in ``signoff/pending`` (``tool:``),
so release 1.0 cannot be signed off until the sign-off command judges an
unchanged layout.

Release 1.0 (commit 5d58d5e) ran ``make release`` on all four configurations
of its clean build; its verdicts are in ``release_1_0.rst``. The three
signed-off configurations passed, and the patched top failed only its
pending frozen check.

The row was the project's mistake, since a level that takes no fix needs no
``[frozen]`` table. Release 1.0.1 signs the patched top off again without
one (``release_1_0_1.rst``).
