======================================================================
r23: fifth layout of ECO 1, with a keep-out beside the input port nets
======================================================================

Run r23 is ``make eco1 NUM_CORES=8`` at commit a76eb70 on release 1.0's final database from run r17 (build/pongola_kvc
linked to r17's build), judged by ``signoff run signoff/pongola_kvc_eco1.toml -j 8`` in a folder of its own
(``signoff_run.txt``, run at commit 3a77385, whose only change is the removal of the slack row from signoff/pending)
and by ``make eco1-checks``. It was not run from a clean checkout; run r25 is.

The change against run r22
==========================

Run r22 missed setup by 1.3 ps on release 1.0's worst path, from ``dma_rsp_ready``. ``port_neighbours.txt``
(scripts/port_neighbours.py on the DEF files of r17, r22 and r23) shows why: net917, routed again because it gained a
load, took the M4 track next to the port net over 29.6 um, and the port net's wire capacitance at SS went from
7.87 fF (r17) to 10.61 fF (r22; signoff's SS.spef). ``dma_req_page[0]`` gained 24 um of new neighbours the same way and
lost 6.8 ps. Finding E9 of the design review.

The layout now keeps out, during the ECO's detailed route only, every free stretch of track within two pitches of an
input port net's wire on M4 to M7 (eco/eco1_keepout.tcl): 3,663 obstructions, 7,020.6 um of track, beside 874 input
port nets, each ending three pitches short of any wire, via, pin, power shape or macro, and all removed after routing.
The port net of ``dma_rsp_ready`` has 7.76 fF in r23. Neighbours on M2 and M3, which the keep-out leaves alone, still
came beside ``dma_req_data[148]`` (net900, 14.6 um), whose paths have more margin.

Detailed routing converged: 3344, 212, 168, 5, 3, 3 and 0 violations in 30 min 28 s at 8 threads (peak 36.0 GB).

Before and after
================

===================================  ======================  ======================  ======================
Figure                               Release 1.0 (r17)       ECO 1 (r22)             ECO 1 (r23)
===================================  ======================  ======================  ======================
Cells added, removed, resized, moved                         715, 259, 0, 0          715, 259, 0, 0
Nets routed again (frozen check)                             1,496                   1,523 (goal: at most 1,525)
Setup func SS / TT / FF (ps)         +4.4 / +88.0 / +123.4   -1.3 / +82.0 / +118.6   +3.6 / +86.0 / +121.7
Hold func SS / TT / FF (ps)          +21.6 / +13.9 / +5.6    +21.6 / +13.9 / +6.4    +21.6 / +13.9 / +6.4
Setup shift SS / TT / FF (ps)        +662.8 / +734.8 / +775.1  +662.1 / +734.4 / +774.8  +662.0 / +734.3 / +774.8
Hold shift SS / TT / FF (ps)         +12.3 / +10.6 / +5.6    +12.4 / +10.3 / +6.4    +12.5 / +10.3 / +6.4
dma_rsp_ready worst setup at SS      +4.4                    -1.3                    +4.0
Insertion delay at SS, largest (ps)  325.1                   325.5                   325.8
Power at TT on the workload (mW)     60.43                   59.56 (patched bench)   59.56 (patched bench)
IR drop VDD / VSS                    1.64% / 1.87%           1.63% / 1.85%           1.63% / 1.85%
Detailed routing                     18974 ... 0 (release)   3253 ... 0, 33 min      3344 ... 0, 30 min
===================================  ======================  ======================  ======================

The worst setup path is now ``u_dma_port.t3_bank[0]`` to ``g_entry[3].data_q[19]`` at +3.6 ps (+5.1 ps in release
1.0), a path inside the DMA port that the keep-out does not cover; ``dma_rsp_ready`` is second at +4.0 ps.
``timing_tables.txt`` has every mode and corner, the five worst paths and each interface's worst slack.

Sign-off
========

The run ended

    SIGNOFF PASS pongola_kvc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

with frozen (0 cells moved, 259 removed, 715 added, 1,523 nets routed again), equiv against the resynthesized patched
RTL, rtl, bench, mutants, coverage, gatesim, drc (the check's drawn windows only), lvs, routing, ir, power, clocks,
electrical and goals among them. The project's own checks on the ECO's database passed 6 of 6 (floorplan check,
utilization, SLVT share, insertion delay 325.8 ps against 350, reset simulation, scan flush through the ECO's chain
list). The new registers are clocked within 0.3 ps of the latest released register on their leaves at SS
(``clock_arrival.txt``).

What is left
============

Release 1.1 is signed off only by run r25, ``make signoff`` from a clean checkout. No picture was drawn of this run;
run r25's record has them.
