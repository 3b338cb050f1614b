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

The ECO's detailed route left 3,107 violations after iteration 0 (3,344 in run r25), then 169, 137, 5, 5, 1, 1 and 0
(``eco1_drt_counts.txt``). It took 75.7 min and 36.0 GB at 8 threads, and ``make eco1`` 91.2 min with a largest
resident set of 36.9 GB. The sign-off goals of the level follow the patch: 707 cells added, 259 removed, 0 moved and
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

Sign-off
========

The first run, ``signoff run signoff/pongola_kvc_eco1.toml -j 7`` on the inputs of commit 10f477c (``signoff_run_first.txt``),
failed two checks besides the open goals. The electrical check found 0.333 ns of slew at SS, against 0.32 ns, on
the three loads of one net in func and shift (``slew_fix.txt``). Its driver, the SDFHx1 flop
``g_bank[2].u_channel.capture_data[252]``, sits at x = 96 um beside the ECO's new scan buffer, and its two logic loads
at x = 142 um. The net's pins changed, so its wires were routed again, and they now carry 23.5 fF. The record check
failed on the bench's cycle count and latency, which the sustained run had moved from the recorded 8,314 and 8.

The fix is a stage of its own on the routed database, ``make eco1-swap`` (commit 9efb9de). It applies the swaps listed
in eco/eco1_swaps.txt with the derivative's eco_swap.tcl, and this list gives the flop the SLVT master of the same size
and pins, so no wire changes. In a timing session on the first run's SPEF the loads then see 0.290 ns at SS, hold from
the flop at FF falls from 132.7 to 122.6 ps of slack and setup from it gains 11 ps. The finish stage ran again on the
result (10.3 min).

The second run, ``signoff run signoff/pongola_kvc_eco1.toml -j 14 --record`` on that database
(``signoff_run.txt``, 49 min), ended SIGNOFF OPEN. Every check passed except the goals, whose three misses are the
sustained run's rates and latency that signoff/pending lists, and the run wrote the level's figures to
runs/signoff.csv.

======================================  ==================  =========================================================
Figure                                  Limit or goal       Run r42, second sign-off run
======================================  ==================  =========================================================
Setup, worst (func SS/TT/FF)            >= 0                +3.6 ps (+3.6/+86.5/+122.0)
Hold, worst (func SS/TT/FF)             >= 0                +6.2 ps (+21.6/+13.9/+6.2)
Slew, load, clock-pin slew at TT        within limits       pass (electrical, clocks), 40.8 ps clock slew
Cells added, removed, resized, moved    707, 259, -, 0      707, 259, 1, 0
Nets routed again                       <= 1,525            1,494
Routing, DRC, LVS                       clean               pass, drc on 112 of the die's 560 windows
Power, static IR drop                   -, <= 3%            60.30 mW, 1.86% (13.0 mV)
Bench rates and latency                 1, 1, <= 8          0.9954, 0.9993, 9 (open goals)
Coverage, mutants                       90%, 26/30, 14/20   100% lines and branches, 100% mutants
======================================  ==================  =========================================================

The worst setup path (``worst_setup_ss.txt``) runs from ``u_dma_port.t3_bank[0]`` to a DMA response register. The
project's own checks on the final database pass (``make eco1-checks``, ``own_checks.txt``): SLVT share 6.0% of 74,392
cells, utilization 52.6%, largest core insertion delay 325.8 ps at SS, 16 scan chains with the core chains at 796 to
797 flops, the reset simulation and the floorplan rules. ``layout_small.png`` and ``placement_small.png`` are
pictures of the final database (scripts/layout_picture.tcl), drawn before the swap, which moves no shape.

Not done
========

Release 1.0's own sign-off was not run again, since its inputs did not change. ``make drc-tiles DRC_JOBS=5`` was started on
release 1.2 beside the derivative's detailed route and stopped after 43 of the 560 windows, at about two windows a
minute, without a judgement. Release 1.2's windows beyond the drc check's 112 are therefore unjudged at this run.
