Release 1.5.1
=============

Release 1.5.1 is built from commit fd4732f. It changes text alone against
release 1.5 (commit 484a9ed): two passages of the documents and the reason
of one crossing entry in both grades' top configurations (the commits
between the two, 888caec and 2799d65, add release 1.5's own records,
figures and pictures). No RTL,
constraint, test, script or layout input changed, so the layouts, views and
sign-off figures are those of release 1.5 (runs 72 to 75,
``release_1_5.rst``).

What changed
------------

- Integration notes, "Ports and budgets", and Interface, "Top ports", row
  ``pull_ready``: the pin is its flop ANDed with the synchronized core
  reset, not a bare flop output. The RTL has been so since release 1.5.
- ``signoff/sched_top.toml`` and ``signoff/sched_top_900.toml``, the
  ``[[crossing]]`` entry of scheme ``synchroniser`` for
  ``u_reg_port.request`` and ``u_reg_port.core_ack``: its reason now says
  that the acknowledge's synchronizer is cleared by the management reset
  and that the request's has no clear. Its ``from`` and ``gated_by`` lists
  are unchanged. ``signoff/sched_top_eco.toml`` describes commit a53a6b3,
  where the old reason was true, and is unchanged.

What was run
------------

On the build folder of release 1.5 (the clean build of 484a9ed), with a
fresh clone of fd4732f::

  signoff validate signoff/sched_top.toml              valid, no check run
  signoff validate signoff/sched_top_900.toml          valid, no check run
  make slice-gds slice-views top-gds                   06:24 to 06:26
  make GRADE=900 slice-gds slice-views top-gds         06:26 to 06:28
  signoff run signoff/sched_top.toml --only crossings \
      --out build/signoff/crossings_1_5_1_sched_top       PARTIAL, crossings PASS
  signoff run signoff/sched_top_900.toml --only crossings \
      --out build/signoff/crossings_1_5_1_sched_top_900   PARTIAL, crossings PASS
  make handoff                                         06:33, 52 files and a manifest

The layout steps found every database stage current (their input sums
unchanged) and ran only the GDS merges and the timing and abstract views,
whose rules follow file dates. Of the 52 files of the hand-off, 50 came out
byte for byte as in release 1.5's (its manifest's hashes compared). The two
top GDS files differ from 1.5's in 1,662 bytes of the 800 MHz one, all of
them in the date fields of the library and structure headers: the top's
GDS merge writes the time of writing, which the slice's merge leaves out.
With the date fields of every BGNLIB and BGNSTR record blanked, both grades'
top GDS files read record for record as 1.5's; the comparison was a short
script, run once and not committed. The hand-off's manifest names fd4732f.

The crossings check is the one check that reads the changed entry. Its
excerpt, the same in both grades (runs 76 and 77 of the runs table)::

  PASS  crossings    6 of 6 items passed
  SIGNOFF PARTIAL sched_top (not signed off): 1 passed; not run: ...

What was not run
----------------

The whole sign-off runs and the release bars were not run again on
fd4732f. Release 1.5.1 rests on the whole runs of release 1.5 (runs 72 to
75, SIGNOFF PASS, ``signoff`` 1.6d, the version that ran the crossings
checks above) and its release bars (SIGNOFF PASS on all four), on layouts
that are the same but for the GDS dates. The configuration that those runs
read differs from release 1.5.1's in the one reason string above.

CI: ``.ci/run`` on a fresh clone of fd4732f with an empty ``HOME``
passed 26 of 26 steps, 06:28 to 06:50, at low priority beside the
crossings runs and the hand-off.
