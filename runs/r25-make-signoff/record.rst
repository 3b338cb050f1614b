===============================================================================
r25: make signoff from a clean checkout, release 1.0 and release 1.1 signed off
===============================================================================

Run r25 is ``make signoff NUM_CORES=8`` under ``/usr/bin/time -v`` in a fresh clone of commit e8df500, with build/ a
link to an empty folder, on a new machine (15 cores, 47 GB). Commit e8df500 differs from 3a77385, the commit that ended
ECO 1's work, only in runs/r23-eco1 and scripts/port_neighbours.py, which ``make signoff`` does not read. The run
built release 1.0 from the frozen RTL to GDS, then the ECO's layout on its final database alone, then signed off both
levels side by side, each in a folder of its own under build/signoff, and ran the project's own checks on each level's
database. ``make_signoff_tail.txt`` holds the lines of its log that give the verdicts, the own checks and the time.

Run r24, the same command at commit 3a77385 on an earlier machine, also ended SIGNOFF PASS on both levels, with the
same routing counts, but that machine was replaced before its record was written and its build folder is lost, so no
figure of these documents rests on it.

Verdicts
========

::

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 9 passed, 0 open, 0 failed
    SIGNOFF PASS pongola_kvc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 open, 0 failed

The checks of each level are in ``signoff_run_release.txt`` and ``signoff_run_eco1.txt``. The lock check passed on
both levels. The own checks on release 1.0's database are the floorplan check, utilization, SLVT share, insertion
delay, reset simulation, scan flush and the three bad-input tests; on release 1.1's database the first six, the scan
flush through the ECO's chain list (16 chains, 12,025 scan flops, longest 797).

Time
====

The run took 3 h 02 min 03 s of wall clock (11:06 to 14:08 UTC), with a largest resident set of 36.65 GB (the ECO's
detailed route). Release 1.0 took 1 h 42 min to its GDS (synthesis 1.5 min, placement 8.5 min, clock tree 7.3 min,
global route with repair 20.7 min, detailed route 31.7 min, the timing ECO stage with its own detailed route of
22.7 min, the final report 4.8 min), the ECO's layout 31 min (its detailed route 25 min 38 s at 8 threads), and the two sign-off runs 35 min side
by side (drc the longest check, 27 and 31 min); the own checks took the last 14 min.

Routing
=======

Release 1.0: detailed routing 18974, 1587, 582, 9 and 0 violations, and the timing ECO's routing 613, 55, 54, 2, 2 and
0 (22 min 41 s), the counts of runs r15 and r17. The timing tables of this run are equal to r17's line for line.

Release 1.1: the keep-out beside the input port nets placed 3,663 obstructions, 7,020.6 um of track, beside 874 input
port nets, and detailed routing gave 3344, 212, 168, 5, 3, 3 and 0 violations, the counts of run r23. The timing
tables are equal to r23's line for line.

Before and after
================

Release 1.0 is the level ``pongola_kvc`` of this run, and release 1.1 the level ``pongola_kvc_eco1``.

===================================  ==========================  ==========================
Figure                               Release 1.0 (r25)           Release 1.1 (r25)
===================================  ==========================  ==========================
Cells added, removed, resized, moved                             715, 259, 0, 0
Nets routed again (frozen check)                                 1,523 (goal: at most 1,525)
Setup func SS / TT / FF (ps)         +4.4 / +88.0 / +123.4       +3.6 / +86.0 / +121.7
Hold func SS / TT / FF (ps)          +21.6 / +13.9 / +5.6        +21.6 / +13.9 / +6.4
Setup shift SS / TT / FF (ps)        +662.8 / +734.8 / +775.1    +662.0 / +734.3 / +774.8
Hold shift SS / TT / FF (ps)         +12.3 / +10.6 / +5.6        +12.5 / +10.3 / +6.4
Worst setup path at SS               dma_rsp_ready, +4.4         u_dma_port.t3_bank[0] to
                                                                 g_entry[3].data_q[19], +3.6
Insertion delay at SS (ps)           212.2 / 249.6 / 325.1       212.7 / 250.3 / 325.8
(registers on clk, min/mean/max)     (own check of this run)     (``insertion_delay_ss.rpt``)
apb_clk registers at SS (ps)         74.1 / 77.8 / 80.5          80.4 / 84.3 / 87.2
Power at TT on the workload (mW)     60.43                       59.56 (patched bench)
IR drop VDD / VSS                    1.64% / 1.87%               1.63% / 1.85%
Cell area (um2)                      10,617.2                    10,673.3
Timed endpoints                      54,938                      55,074
drc markers in stock rules           45,738 (112 windows)        46,000 (112 windows)
Detailed routing                     18974 ... 0, 31.7 min       3344 ... 0, 25.6 min
===================================  ==========================  ==========================

The power of release 1.1 is the patched bench's workload, which is not release 1.0's bench, so the two powers are not
a like-for-like comparison of the layouts. The insertion-delay reports of release 1.1 (``insertion_delay_ss.rpt``,
``insertion_delay_ff.rpt``) were written by scripts/insertion_delay.tcl on the ECO's final database with the SPEF of
each corner from this run's sign-off of ``pongola_kvc_eco1``. Release 1.0's figures are those of this run's own
insertion-delay check at SS (build/checks/final/insertion_delay.rpt), equal to run r17's report.

The ``apb_clk`` registers are clocked 6.3 ps later in release 1.1: the port net of ``apb_clk`` gained neighbours on
M2, which the keep-out leaves alone (doc/design_review.rst, finding E10). No check fails on it.

``timing_tables_release.txt`` and ``timing_tables_eco1.txt`` give every mode and corner, the five worst setup paths
of the worst corner and each interface's worst setup and hold slack at SS and FF (scripts/timing_tables.py on each
level's timing folder).

Pictures
========

``layout_small.png`` is release 1.1's routed layout, ``placement_small.png`` its placed cells without routing, fillers
or taps, with the eight macros outlined, and ``eco_cells_small.png`` the same with ECO 1's added cells in green, at the
register file and the APB slave in the north-east and along the northern row of banks (scripts/layout_picture.tcl,
reduced to 1,000 pixels).

Views
=====

``make views`` in the same build after the run wrote release 1.1's views from the ECO's database into build/views:
GDS, LEF, netlist, SPEF, the SDC of each mode, Liberty at SS and FF (each in a session of its own corner) and the
ECO's chain list. The SS view gives 176.9 to 300.5 ps on ``clk`` and 57.7 to 68.6 ps on ``apb_clk`` as
``min_clock_tree_path`` and ``max_clock_tree_path``.

What was not checked, and what is open
======================================

* The drc check judged 112 of the die's 560 windows on each level (its note says so); the rest of the die was not
  checked in this run. Ten seeds on release 1.0's database covered 367 windows and never drew the 130 over the macros
  (runs/r17-release-rebuild/record.rst).
* Finding E10 is open (the keep-out leaves out clock inputs and M2 and M3).
* The rtl check of ``pongola_kvc_eco1`` rests 7 of 38,767 compare points on 20,000 random cycles rather than a proof
  (its note), and equiv and rtl compare with ``scan_en`` at 0 only.
* The SRAMs' timing and power views are typical only, so the paths through them, the power and the IR drop are
  estimates (the checks' notes).
