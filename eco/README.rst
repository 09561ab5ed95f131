Late change patches
===================

The late change of the slice (Plan, "Late change") and the reset fix of
release 1.1 were kept as patches against the frozen sources of releases 1.0
to 1.4, and built as metal-only changes of the routed layouts. From release
1.5 both are part of the RTL, testbench, model, cases and documents, and
both grades are laid out from that RTL, so the patches, the ECO make files
(``flow/eco.mk``, ``flow/eco_layout.mk``, ``flow/eco_top.mk``), the ECO
scripts under ``flow/eco/`` and the configurations ``sched_slice_eco`` and
``sched_top_eco`` are outside the build and CI, except the spare mapping
(``flow/eco/spare_patch.tcl``), which ``make spare-clock`` runs on each
grade's routed top. They apply and run at commit a53a6b3, whose ``make eco`` and ``make eco-top`` build both changes on the
layouts of release 1.3. The description below is of that commit.

Each patch applies with ``patch -p1`` from the repository root. ``make
eco-sources`` copies ``rtl/``, ``tb/``, ``model/``, ``tests/`` and ``doc/``
to ``build/eco/src`` and applies every patch there, and ``make eco-check``
tries every patch against the current files without changing them.

================  ==========================================================
Patch             Contents
================  ==========================================================
``rtl.patch``     the held enqueue removed from ``sched_slice``,
                  ``sched_input_buffer`` and ``sched_queue_lookup``, and
                  ``sched_enqueue_hold`` deleted
``tb.patch``      the late-change test in a file of its own, included by
                  one line and called by one line at the start of the
                  directed run
``model.patch``   the visibility of such a request in the reference model,
                  and the case file that the generator writes from it
``tests.patch``   ``tests/cases/late_change.mem``, as the patched generator
                  writes it
``doc.patch``     the section "After the late change" of Interface and of
                  Plan
================  ==========================================================

Each patch is the ``diff -u`` of a copy of the frozen file (``a/``) against
its edited copy (``b/``), both under the repository's own paths. A new file
is compared with ``/dev/null`` on the ``a/`` side, and the deleted module
with ``/dev/null`` on the ``b/`` side, so that ``patch`` removes it. The
test input is the output of ``python3 model/gen_cases.py`` in a patched copy,
and ``make eco-sources`` fails when the patched model no longer writes the
same file.

The testbench patch changes no line of the frozen testbench. It adds one
``include`` line before the directed run and one call at its start, and the
test itself is a new file. Should the testbench change around those lines,
the patch is made again from the same two lines and the same new file. The
scoreboard keeps the frozen design's allowance of two cycles for a held
enqueue (``HOLD_CYCLES`` in the testbench package). That allowance is wider
than the patched design needs, and the late-change test checks the exact
cycle instead.

The late-change test reads its case file from the folder given by
``+cases=``, which defaults to ``tests/cases``. The patched design
descriptions pass ``+cases=build/eco/src/tests/cases`` to the directed run,
because the bench runs from the repository root.

Reset fix of release 1.1
------------------------

The reset fix of design review R4-4 is kept in the same way, in patches
applied after those of the late change (``RESET_PATCHES``).

========================  ==================================================
Patch                     Contents
========================  ==================================================
``reset_rtl.patch``       the core side of the register port held after a
                          core reset that ends while the management reset
                          is applied, with the new synchronizer
                          ``u_mgmt_reset_core`` in ``sched_top``
``reset_model.patch``     both resets applied together in the reference
                          model (``both_resets``), and the case file of the
                          power-up run that the generator writes from it
``reset_tests.patch``     ``tests/cases/powerup.mem``, as the patched
                          generator writes it
``reset_tb.patch``        the power-up run ``+test=powerup`` in a file of
                          its own, included by one line, with one line in
                          the list of tests and four at the start of
                          ``start_of_run``
``reset_backdoor.patch``  the backdoor compare of the power-up run in the
                          new file ``tb/sched_powerup_backdoor.sv``
========================  ==================================================

The power-up run starts from the simulation's own start state with both
resets low, and then takes 16 pinned request states through the register
port, each followed by both resets in both orders of release. The pinned
states and the values expected after both resets come from
``powerup.mem``. The model's core reset also clears the error injection
register, the error counts and the parity count, as the RTL does, and the
request pending on the management side is dropped without an access. The
file holds the reads of the start state first. Each pinned state follows as
one record with operation 0x0B (name in ASCII in bits 159:0, address in
field c, write data in d, write flag in e), then the reads that the run
makes for it. The run reads the file from the folder given by ``+cases=``,
like the late-change test, and the patched design description passes the
same folder to it.

``make powerup-fails`` applies every patch except ``reset_rtl.patch``, which
gives the RTL of release 1.0.1, and passes only when the power-up run fails
on register 0x0002 left set by the core's stray write. That copy holds the
patched model and ``powerup.mem`` as well, and the target passes its own
``tests/cases`` folder to the run.

The power-up test file raises the event ``powerup_clean`` where its own
checks of the clean state begin. The backdoor compare is bound into the
testbench and waits on that event when the run is given ``+backdoor``. It
reads the design by instance name, so it is not listed in a design
description or a sign-off configuration, and only the file lists of ``make
powerup-backdoor`` name it. The target runs ``+test=powerup +backdoor`` on
the patched RTL, which must pass, and on the copy that ``make
powerup-fails`` builds, which must fail in the backdoor on register 0x0002.
