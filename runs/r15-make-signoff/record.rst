=====================================================================
r15: make signoff from an empty build folder ends SIGNOFF PASS
=====================================================================

Run r15 is ``make signoff NUM_CORES=8`` in a fresh clone of commit 897c57a
inside the project's workspace, with build/ a link to an empty folder. It
rebuilt every stage, synthesis, floorplan, placement, clock tree, global and
detailed routing, the ECO on the routed database, fill, final report and
GDS, and then ran ``signoff run signoff/pongola_kvc.toml -j 8`` and the
project's own checks. It started at 09:14 and ended at 11:48 (2 h 34 min);
the stage stamps give synthesis 09:15, floorplan 09:17, placement 09:28,
clock tree 09:38, routing 10:47, ECO 11:13, finish 11:18 and GDS 11:18.
``make views`` then built every view from its final database in 3 min 23 s.

Result
======

``signoff_run.txt`` is the sign-off log as ``make signoff`` wrote it:

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock comparison ran and passed (the clone lay in the project's
workspace), as did electrical (13 of 13), slack (36 of 36), clocks (16 of
16), routing, drc, lvs, rtl, equiv, gatesim, ir, power and record. The
figures line gives setup slack +4.4 ps and hold slack +5.6 ps (worst over
modes and corners), 60.43 mW, 57,391 cells after synthesis, a die of
52,518 um2 and 922,520 um of wire. The project's own checks passed 9 of 9
(``own_checks.txt``). The insertion-delay report of ``make views`` gives
325.1 ps largest at SS against the 350 ps limit
(``views_insertion_delay_ss.rpt``, ``views_insertion_delay_ff.rpt``).

Detailed routing, both in the routing stage and in the ECO, converged to 0
violations without an iteration bound (``drt_iterations.txt`` lists each
iteration's count and time as the log gave them).

Against runs r14 and r14b
=========================

r15 used the same design and flow inputs as r13's stages and r14b's ECO
(commits since da367d9 change only records and documents), and its figures
match: setup +4.4 ps here, +5.4 ps in r14's sign-off run; 60.43 mW here,
60.44 mW in r14; largest insertion delay 325.1 ps here and in r14b. The
record check, which compares the figures with runs/signoff.csv (r14's),
passed.

Not in this record: the per-corner setup and hold table of this sign-off
run. The release run that followed (``signoff run --release``) wrote its
report into the same build folder, over this run's report.

Release run
===========

``signoff run signoff/pongola_kvc.toml --release -j 8`` then ran in the same
clone on the same database and ended

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures line (``signoff_release_run.txt``, its notes left out).
