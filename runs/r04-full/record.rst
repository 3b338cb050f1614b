==========================================
r04: 20 um spine, placement and clock tree
==========================================

Commits 7a15d70 (synthesis to placement) and 8b4ad43 (clock tree), run in a
worktree of its own with ``make gds NUM_CORES=10``. RTL of commit 1531d94:
ports out of the clock-gate enables, DMA decode ahead of the skid buffer.
The merge-unit changes of commit 1277916 are not in this run.

Floorplan and placement
=======================

The core is 272.97 x 188.19 um (aspect 1.45) with a 20 um spine. The
floorplan starts at 51.7% utilization (8,722 um2 of cells with scan flops,
17,811 um2 of macros). SLVT cells are 6.4% of the placed cells.

=====================================  ==================  ==================
Figure                                 r03 (14 um spine)   r04 (20 um spine)
=====================================  ==================  ==================
Setup WNS / TNS at SS, ideal clocks    +25.2 / 0 ps        -55.0 / -1,048 ps
Failing endpoints                      0                   49
Worst merge-loop path                  +32.8 ps            -20.7 ps
Overflowed tiles in global placement   n/a                 3.2%
=====================================  ==================  ==================

The outline is the only change from r03, and the placed WNS moved by 80 ps,
with a merge-loop path among the worst. The cause was not analysed. The
placed WNS misses the -45 ps target by 10 ps. ``placement.png`` and
``rudy_place.png`` show the placement and its congestion estimate, which
is now highest in channel A rather than at the spine.

Clock tree
==========

The gate split cloned 39 gates into 329 more. Each SRAM clock went through
a buffer of its own, 39 to 70 ps ahead of its input registers by the
tree's estimate (for example bank 0 from a net at 316.9 ps against input
registers at 376.6 ps).

Setup repair after the tree brought WNS from -230 ps to -8.1 ps and TNS to
-17.2 ps, with 8 endpoints failing (both corners loaded, placement
parasitics). The merge loop has +14.1 ps and the quantizer +0.4 ps
(``worst_paths_cts.txt``).

Hold repair did not converge. It inserted 13,808 buffers (3.7% of area),
stopped at the resizer's buffer limit (RSZ-0060) with -47.2 ps left at the
bank write-data pins and 10,784 endpoints failing at the start, and the
stage failed. The tree was therefore taken on with setup repair alone
(``flow/scripts/cts_setup_repair.tcl`` on the database saved before repair), and
hold stays open at -69.5 ps on 5,003 endpoints. Most of them are scan shift
paths between neighbouring flops, which the flow's constraints time with
``scan_en`` free; the register clocks spread over about 100 ps at SS.

Open
====

The largest groups of hold misses are the write and DMA data inputs into
their skid buffers (1,024 endpoints at up to -69.5 ps and 467 at -66.4 ps)
and scan shift paths between neighbouring flops (``hold_classes.txt``). The
input ports carry a hold budget of 0 from the mean register clock, while
the skid registers, behind cloned clock gates, are clocked up to 40 ps
after that mean.

Hold needs its own fix: port registers clocked at the mean, a tighter register spread, hold buffers placed at
the scan inputs instead of on shared functional nets, and delay cells that
the platform's DONT_USE list bars today. Routing of this database was
started with incremental repair off; its results, if any, are recorded in a
later run.

Insertion delay
===============

``scripts/insertion_delay.tcl`` on the clocked database (SS, placement
parasitics, no derate) reads 306.6 to 393.1 ps at the registers (mean
354.1 ps) and 321.3 to 373.0 ps at the SRAM clock pins, over the 350 ps
limit (``insertion_delay.rpt``).

Global routing
==============

With the 20 um spine and the lower adjustments, global routing of the
clocked database (incremental repair off) ended with no overflow after
12 minutes of congestion iterations: 1.03 m of wire, usage 6% on M7 and
18 to 35% on M2 to M6 (``congestion_grt.txt``). ``signoff run --early`` on
the placed database passes its five groups (``signoff_early.txt``).

The project's floorplan check passes on this placement: aspect 1.45, three
banks in each row, a 20.16 um spine, west and east regions of 47.6 and
69.6 um, three partial blockages, chains 0 to 14 with 794 to 795 flops and
chain 15 with 77.

Detailed routing
================

Detailed routing of the globally routed database (incremental repair off,
14 threads) took 45 minutes for its first pass and ended it with 20,703
violations, at up to 32 GB. The second pass stood at 23,536 violations at
40% after 30 minutes when this record was written; no routed database, GDS or
sign-off result came from this run.

