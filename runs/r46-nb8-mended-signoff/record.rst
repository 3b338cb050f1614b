======================================================================
r46: the derivative on the mended RTL, timing ECO to sign-off
======================================================================

Run r46 finishes the layout of the derivative ``pongola_kvc_nb8`` on the RTL with the WRITE_HOLDS mend, from the
detailed route of run r43, and signs it off. It ran ``make nb8-eco NUM_CORES=8`` alone on the machine (07:43 to
08:51 UTC), then ``make nb8-gds NUM_CORES=8`` (08:53 to 09:04), then ``signoff run signoff/pongola_kvc_nb8.toml -j 8
--record --out build/signoff/pongola_kvc_nb8`` (09:05 to 10:22) and ``make nb8-checks
ODB=build/nb8/pongola_kvc_nb8/6_final.odb`` (8.4 min). The GDS stage and the sign-off run shared the machine with
``make drc-tiles DRC_JOBS=6`` on release 1.2. Every stage up to the route kept the stamp that run r43 wrote.
``layout_small.png`` is the routed layout and ``placement_small.png`` the cells and macros.

Timing ECO
==========

The ECO stage is the derivative's wrapper of the released ECO (``nb8/flow/scripts/eco.tcl``). On the routed
parasitics it read setup -60.0 ps on 227 endpoints at SS before repair, and hold +6.9 ps. It gave 1,164 cells their
SLVT master, resized 16, inserted 16 clock and drive buffers on the leaf nets of the failing registers and 23 delay
cells for hold, and reached an estimate of setup +5.8 ps and hold +2.4 ps. The wires of 68 of the 107 nets of new and
resized cells were destroyed and routed again. The detailed route met no pin without access point (DRT-1231) and
went 530, 40, 36, 2, 2, 0 in 62.7 min at 8 threads, with a largest resident set of 36.66 GB in the router
(``eco_log.txt``).

The listed swaps
================

Run r37's list in nb8/flow/eco_swaps.txt swapped ``clock_gate_split_435`` to the SLVT master for a hold miss at
``u_dma_port.u_skid.out_data[116]``. In this build that gate no longer drives the register, and the finish stage
stopped on the list (run r43). The list now holds no swap, and the finish stage logged ``eco_swap: 0 instances swapped
from eco_swaps.txt``. The old list is kept as nb8/retired/eco_swaps_r38.txt, read by no build, CI job or test, and runs
at commit 0bf5165. ``make nb8-eco-swap-test`` on this build's ECO database still rejected its three bad lists (an other
size, a pin that the instance does not drive, an unreadable line) and applied the project's list with 0 swaps (12 s).
The sign-off run below found no hold or setup miss, so no swap was needed.

Sign-off
========

``signoff_run.txt`` is the run's output:

::

    SIGNOFF OPEN pongola_kvc_nb8 (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The only open check is ``goals``, with its one miss ``bench_write_groups_per_cycle`` 0.9967, listed in
signoff/pending (the sustained run's merge holds; run r44 gave the same figure).

=============================  ==================================================================================
Figure                         r46 (report.json of build/signoff/pongola_kvc_nb8)
=============================  ==================================================================================
Setup, worst                   +12.2 ps func SS (TT +90.0, FF +127.7; shift SS +655.6)
Hold, worst                    +7.2 ps func and shift FF (func SS +27.3, TT +16.3)
Worst setup path               ``u_dma_port.u_skid.out_data[276]`` to the enable of ``clock_gate_split_755``
                               (``worst_setup_ss.txt``)
Clock latency, skew, slew      259.4 ps at SS, skew 67.9 ps, port skew 39.2 ps (limit 44.45), clock slew 53.3 ps
Electrical                     13 of 13 items
Power                          69.27 mW at TT on the workload (macros 31.78 mW, clock 11.02 mW, leakage 1.47 mW)
IR drop, static                1.66% VDD, 1.79% VSS (12.6 mV), 56 feed points a rail
Routing, DRC, LVS              0 router violations; drc 0 on 131 of the die's 651 windows (54,422 markers in 15
                               rules that stock blocks break, not judged); lvs 7 of 7
Bench                          0.9967 writes and 1 read per cycle, read latency 8 cycles, 11,145 cycles
Coverage, mutants              921/921 lines, 395/395 branches; mutants 30 of 30 (2 proved equivalent), control
                               20 of 20
Cells, area                    59,882 after synthesis; 76,166 placed; cell area 11,190.8 um2; 1,020,381 um of wire
=============================  ==================================================================================

``--record`` wrote the derivative's 17 main figures to runs/signoff.csv in place of run r38's, which came from the RTL
before the mend and the phased workload (8,314 bench cycles).

Project checks
==============

``make nb8-checks ODB=build/nb8/pongola_kvc_nb8/6_final.odb`` passed 6 of 6 (``own_checks.txt``): floorplan check,
utilization 53.1%, SLVT share 9.3% of 76,166 cells (6.1% in run r38, since this ECO gave 1,164 cells SLVT against
304), insertion delay 236.1 to 307.1 ps at SS, mean 266.2 ps (``insertion_delay_routed.rpt``), reset simulation and a
scan flush of 16 chains with 864 flops in each core chain.
