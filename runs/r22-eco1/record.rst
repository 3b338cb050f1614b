===================================================================
r22: fourth layout of ECO 1, open on 1.3 ps of setup at one port
===================================================================

Run r22 is ``make eco1 NUM_CORES=8`` at commit 6c82500 on release 1.0's final database from run r17 (build/pongola_kvc
linked to r17's build), judged by ``signoff run signoff/pongola_kvc_eco1.toml -j 8`` in a folder of its own
(``signoff_run.txt``) and by ``make eco1-checks``. It carries the fixes of run r21's misses: every input port is taken
after its input buffer or hold cell, more than 4 new loads of a released net and more than 8 loads of a new net go
through buffers, the delay cells in front of chain members are HB4xp67, and each new register sits beside the nearest
register of its own clock leaf. It was not run from a clean checkout.

The change
==========

``patch_report.txt`` gives the netlist patch: 104 endpoints change function and 34 registers are new; 160 endpoints
of the two changed modules were proved unchanged; 138 of 138 patched endpoints were proved equal to the patched
synthesis; 513 logic cells (65 of them buffers) and 34 registers added, 259 released cells removed.

The 715 new cells (513 logic cells, 34 registers, 134 scan repeaters, 34 scan delay cells) took the sites of 825
fillers and decaps, 1.2 um from their target at the median, 7.3 um at the 90th percentile and 21.6 um at most, and
2,183 fillers refilled the gaps. Detailed routing converged with no bound: 3253, 199, 154, 7, 1, 1 and 0 violations
in 33 min 22 s at 8 threads (peak 36.1 GB).

Before and after
================

The table below compares release 1.0 (run r17) with this run.

===================================  ======================  ======================
Figure                               Release 1.0 (r17)       ECO 1 (r22)
===================================  ======================  ======================
Cells added, removed, resized, moved                         715, 259, 0, 0
Nets routed again                                            1,496 (1,125 with new pins)
Setup func SS / TT / FF (ps)         +4.4 / +88.0 / +123.4   -1.3 / +82.0 / +118.6
Hold func SS / TT / FF (ps)          +21.6 / +13.9 / +5.6    +21.6 / +13.9 / +6.4
Setup shift SS / TT / FF (ps)        +662.8 / +734.8 / +775.1  +662.1 / +734.4 / +774.8
Hold shift SS / TT / FF (ps)         +12.3 / +10.6 / +5.6    +12.4 / +10.3 / +6.4
Insertion delay at SS, largest (ps)  325.1                   325.5
Power at TT on the workload (mW)     60.43                   59.56 (patched bench)
IR drop VDD / VSS                    1.64% / 1.87%           1.63% / 1.85%
Detailed routing                     18974 ... 0 (release)   3253 ... 0, 33 min
===================================  ======================  ======================

The power figures come from different workloads: the patched bench's workload reads READ_HOLDS and WRITE_HOLDS over
APB, so its activity differs.

Sign-off
========

The run ended

    SIGNOFF FAIL pongola_kvc_eco1 (not signed off): 26 passed; failed: clocks, electrical, goals; open: slack;
    not applicable: antenna, rebuilt, levels, faults

Clocks, electrical and goals failed only because signoff/pending still listed them from run r21: every item under
them passed (clock-pin slew, every slew, load and port-buffer item, and the goals, with 715 cells added of 715
planned, 259 removed, 0 moved and 1,496 nets routed again of at most 1,525), and their rows have been removed. With
those rows gone, the one open check is slack: setup -1.3 ps at SS in func on one endpoint, release 1.0's worst path
from ``dma_rsp_ready`` to ``u_dma_port.dma_rsp_data[17]``. No cell or wire of that path changed, and the port net's
route is the same as in release 1.0, but the net now carries 12.95 fF against 10.21 fF, so the extra load comes from
new wires beside it (its M5 route runs at x = 212.3 um down to input335 at y = 178.2 um, beside the APB slave and the
register file). Every other ``dma_rsp_ready`` path lost about 5.7 ps too. Hold passes at every corner. Equiv (against
the resynthesized patched RTL), rtl (against the patched RTL), frozen, bench, mutants, coverage, gatesim, drc (112 of
560 windows), lvs, routing, ir and power passed.

The project's own checks on the ECO's database passed 6 of 6, the scan flush through the ECO's chain list among them.
The new registers are clocked within 0.4 ps of the latest released register on their leaves at SS
(``clock_arrival.txt``).

What is left
============

The setup miss needs the new cells kept away from the ``dma_rsp_ready`` net's neighbourhood, or a timing ECO on the
ECO's database that locks every start cell (finding E4). Neither was tried. ``make signoff`` from a clean checkout was
not run for release 1.1, and no view of it was written.

Pictures: ``layout_small.png`` (routed layout), ``eco_cells_small.png`` (placed cells with the ECO's cells
highlighted and the macros outlined) and ``eco_cells_zoom.png`` (its north-east corner).
