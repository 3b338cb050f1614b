==================================================================================
r42: release 1.0 rebuilt and ECO 1 made again with the WRITE_HOLDS mend
==================================================================================

Run r42 began on a new machine with an empty build folder. ``make gds NUM_CORES=8`` rebuilt release 1.0 from the
frozen RTL (19:05 to 23:37 UTC, 4 h 32 min, largest resident set 35.8 GB), beside the derivative's stages up to the
clock tree (run r43) for the first 50 minutes. ``make eco1 NUM_CORES=8`` then made ECO 1 on its final database with
eco/rtl.patch of commit 7f2826b. The function checks of release 1.2 ran beside it, ``signoff run
signoff/pongola_kvc_eco1.toml --only lock,design,bench,coverage,mutants -j 6`` at commit b617c88
(``signoff_eco1_function.txt``).

Release 1.0
===========

Detailed routing gave 18974, 1587, 582, 9 and 0 violations, and the timing ECO's routing 613, 55, 54, 2, 2 and 0
(``release_drt_counts.txt``), the counts of runs r17 and r25. This machine ran the stages about 2.5 times slower than
run r25's: global placement 12.9 min, the clock tree 20.7 min, global route with repair 52.1 min, detailed route
89.4 min and the final report 10.0 min, against r25's 8.5 min of placement, 7.3, 20.7, 31.7 and 4.8 min.

ECO 1 with the mend
===================

The netlist patch (``eco1_patch_summary.txt``) found 105 endpoints that change function and 34 new registers, among
them ``u_register_file.events[3]``, the write-hold event, whose input now includes the drain term of the input
buffer. It adds 505 logic cells (65 of them fanout buffers) and 34 registers and removes 259 cells, against 513, 34
and 259 in release 1.1. Every patched endpoint was proved equal to the patched synthesis (139 of 139). The layout
placed 707 cells on the sites of 815 fillers and decaps, touched 1,378 nets and destroyed the wires of 412, and 1,119
nets have changed pins (1,125 in release 1.1). The keep-out beside the input port nets placed the 3,663 obstructions
of run r25 (``eco1_layout_progress.txt``).

The ECO's detailed route left 3,107 violations after iteration 0 (3,344 in run r25), and iteration 1 was at 752 when
this record was written. The sign-off goals of the level follow the patch: 707 cells added, 259 removed, 0 moved and
at most 1,525 nets routed again.

Function checks
===============

::

    PASS  bench        16 of 16 items passed, 917 s
    PASS  mutants      2 of 2 items passed, 1168 s
    PASS  coverage     5 of 5 items passed, 1749 s
    figures: bench_write_groups_per_cycle=0.9954 bench_read_groups_per_cycle=0.9993 bench_read_latency_cycles=9

Mutants were caught 30 of 30 and 20 of 20 in control logic, and coverage is 921 of 921 lines and 395 of 395
branches. The bench figures are the goal misses that signoff/pending lists (run r44 gives each window's rates).

Not done at this record
=======================

The ECO's layout, its final report and GDS, the sign-off run of ``pongola_kvc_eco1`` and the project's own checks on
its database had not ended when this record was committed. Release 1.0's own sign-off was not run again, since its
inputs did not change.
