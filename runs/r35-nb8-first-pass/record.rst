=====================================================
r35: first full pass of the derivative to sign-off
=====================================================

The derivative from the clock tree of run r34 to GDS, then ``signoff run signoff/pongola_kvc_nb8.toml -j 8`` on that
GDS and ``make nb8-checks`` on its final database, at the inputs of commit 1ecef5b. Global and detailed routing ran
as ``make nb8-route NUM_CORES=6`` alone on the machine, under ``/usr/bin/time -v``. ``layout_small.png`` is the routed
layout and ``placement_small.png`` the final placement with the ten macros outlined.

Routing
=======

Global routing converged with no overflow after 2 extra iterations in 64 s (``congestion_grt.txt``; release 1.0
needed 20 in run r13). The widest layers are M2 at 40.1% and M3 at 36.6% of their derated capacity. The flow's repair
on the global routes inserted 41 buffers for slew, took setup from 1,655 failing endpoints to +0.9 ps on the flow's
report and repaired hold on 347 endpoints to its 15 ps margin. The global route stage took 19 min.

Detailed routing at 6 threads converged in five iterations and 100 min (``drt_iterations.txt``):

=========  ==========  ========  ============
Iteration  Violations  Minutes   Peak (GB)
=========  ==========  ========  ============
0          19,435      40.5      32.6
1          1,665       43.7      34.3
2          682         11.8      34.3
3          6           4.2       34.3
4          0           0.1       34.3
=========  ==========  ========  ============

The route stage took 2 h 03 min with a largest resident set of 35.17 GB (finding N4: about 46 GB was feared at 8
threads). Later routes of the derivative keep 6 threads (``NB8_ROUTE_CORES`` in the Makefile).

Timing ECO stage
================

``make nb8-gds NUM_CORES=8`` then ran the timing ECO stage (flow/scripts/eco.tcl, unchanged). On the routed
parasitics it read -25.6 ps of setup on 68 endpoints and +3.7 ps of hold; its SLVT swap of 304 cells took setup to
+0.3 ps, and it listed 9 resizes, 1 buffer, 22 clock buffers and the delay cells for eco_apply.tcl. The detailed route
of eco_apply.tcl stopped after 17 minutes:

::

    [ERROR DRT-1231] Pin u_merge_unit.writeback_data\[4\]$_DFF_P_/SI does not have access point
    Error: eco_apply.tcl, 170 DRT-1231
    Error: eco.tcl, 607 child process exited abnormally

The pin's net is not one that the ECO changed. The six-bank block's ECO stage did not stop on it in run r25. Its cure (the wires
of such nets destroyed as well, and the route run again) belongs in a copy of the stage of the derivative's own,
since the six-bank scripts stay as released. To reach a GDS in this pass, the router's database was finished by hand
without the ECO: ``5_2_route_drt.odb`` copied to ``5_2_route.odb`` and the flow's fill, final report and GDS steps
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``) run at 8 threads, 11 min. So ``make nb8-gds`` does not
yet rebuild this GDS; signoff/pending lists that as ``nb8-layout``. The flow's final report read -25.6 ps of setup
(TNS -477 ps) and a drop of 1.69% on VDD.

Sign-off run
============

The verdicts of ``signoff run`` are in ``signoff_run.txt``. Its failures are listed below, each with a row in
signoff/pending.

When this record was written, 57 minutes before the session's end, the run had passed lock, size, placement,
structure, design, grid, equiv, lvs, parasitics, corners, crossings, bench, coverage, macros, exceptions, clocks,
constrained, sdc, power, routing, gatesim and rtl, and had failed two:

::

    FAIL  electrical   11 of 13 items passed, 1165 s
            fail slew/func/SS: 1 pins over; worst g_bank[2].u_channel.channel_wdata[195]$_DFF_P_/SI 0.3212 ns (at most 0.32)
    FAIL  slack        35 of 36 items passed, 1169 s
            fail setup/func/SS: -0.0256 ns (at least 0), u_dma_port.t3_bank[0]$_DFF_P_/QN to
            u_dma_port.g_entry[0].data_q[97]$_DFF_P_/D; 57 of 29330 endpoints miss, by 0.4765 ns in all

Hold passed at every corner. The checks drc, ir, mutants, goals and record had not ended; their verdicts are not
known to this record, and ``signoff_run.txt`` is the log as it stood then. The run is therefore not a complete
sign-off run of the derivative, and the next session must repeat it on a GDS that make rebuilds.

``worst_paths_setup_ss.txt`` holds the worst setup paths at SS. The worst runs from the DMA port's bank select
``u_dma_port.t3_bank`` through the eight-way capture multiplexer, whose AO222 stage drives 14 fF in 165 ps, to the DMA
beat buffer ``g_entry[*].data_q``; every cell on it is LVT. It is the fourth group of the placement (run r33). The
ECO's SLVT swap cleared all 68 misses on the same database, so the first fix is the ECO stage itself.

Project checks
==============

``make nb8-checks ODB=build/nb8/pongola_kvc_nb8/6_final.odb`` passed all six: floorplan check, utilization, SLVT share,
insertion delay, reset simulation and scan flush. The insertion delay with OpenRCX parasitics
(``insertion_delay_routed.rpt``) reads 231.4 to 302.3 ps, mean 261.7 ps, at SS against the 350 ps limit; the macros'
clock pins read 250.3 to 275.9 ps. Finding N1 feared about 351 ps. The routed tree came out 7 ps below its placement
estimate of run r34, where the six-bank tree's routed figure had come out about 40 ps above its own, so N1's margin
rests on this one routed tree. The hand-off views, which give the figure from the sign-off SPEF, were not written
(below).

Not run or not checked
======================

- The views (``make views RELEASE=nb8``) were not written. Started after the hand-finished GDS, the target asked for
  the ECO stage again, and its clean step removed the flow's final files before it was stopped; the databases under
  build/nb8/pongola_kvc_nb8, which the sign-off run read, are hard links and were kept, and the flow's final report
  of the ECO-less database is lost but for the figures above.
- ``make drc-tiles RELEASE=nb8`` was not run.
- No second route with a faster tree (finding N1) was made.
