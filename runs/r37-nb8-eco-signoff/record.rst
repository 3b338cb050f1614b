=========================================================
r37: the derivative's timing ECO stage, rebuilt by make
=========================================================

``make nb8-gds NUM_CORES=8`` on the routed database of run r35 (``5_2_route_drt.odb``, unchanged), with the
derivative's own ECO stage of commit 0bf5165: nb8/flow/scripts/eco.tcl runs the released flow/scripts/eco.tcl with
its apply session swapped for nb8/flow/scripts/eco_apply.tcl, whose detailed route, when it stops on DRT-1231,
destroys the wires of the nets named in the messages and is run again in a new session (nb8/flow/scripts/eco_drt.tcl
and eco_route.tcl). The six-bank ECO scripts are unchanged. The stage ran alone on the machine from 04:44 UTC, then
``signoff run signoff/pongola_kvc_nb8.toml -j 12 --record`` ran on its GDS until it was stopped (below), and
``make nb8-checks`` ran on its final database. ``layout_small.png`` is the routed layout and ``placement_small.png``
the cells and macros.

A first try of this stage, with the retry started from inside the stopped session, held the stopped router
(33.5 GB) and the new one (22 GB) at once, beside a CI run; the kernel ended the stopped session and the stage
failed. The CI run was stopped, and the retry was moved to the stage's own session, which starts it only after the
stopped router has exited (eco.tcl of nb8/flow/scripts). The figures below are those of the second try.

Timing ECO
==========

``eco_log.txt`` holds the stage's summary lines. On the routed parasitics the ECO read -25.6 ps of setup on 68
endpoints and +3.7 ps of hold. Its SLVT swap of 304 cells took setup to +0.3 ps; it listed 9 resizes (four rounds on
the drivers of slew misses), 1 drive buffer, 10 clock buffers and 24 hold delay cells. After the clock buffers its
estimate read -5.3 ps on 3 endpoints (``u_dma_port.dma_rsp_data``), which the routed result below does not show.

The apply session's detailed route stopped again on the pin of run r35:

::

    [ERROR DRT-1231] Pin u_merge_unit.writeback_data\[4\]$_DFF_P_/SI does not have access point
    nb8 eco: pin u_merge_unit.writeback_data\[4\]$_DFF_P_/SI without access point, net _03137_
    nb8 eco: detailed route attempt 1 stopped on DRT-1231 at 1 pins; wires of 1 nets destroyed
    nb8 eco: detailed route attempt 2 on .../5_2_route.retry1.odb

The second attempt routed to 0 violations (``drt_iterations.txt``: 252, 50, 47, 0) in 56 min 39 s at 8 threads, with
a router peak of 35.96 GB. The make of ECO, fill, final report and GDS took 1 h 38 min 55 s with a largest resident
set of 37.07 GB (``/usr/bin/time -v``), so the ECO's route at 8 threads fits the machine when it runs alone; ``make
signoff`` runs it alone. The flow's final report read +5.93 ps of setup (TNS 0) and 1.69% of drop on VDD, 1.96% on
VSS.

Sign-off run, stopped
=====================

``signoff_run_stopped.txt`` is the log of the sign-off run on this GDS when it was stopped after 18 minutes, so that
the listed swap of run r38 could be built on the same files. Its verdicts up to then:

- setup passed at every corner and mode;
- electrical passed every item, and failed only on the pending row of the slew miss of run r35, which no longer fails
  (the row was removed);
- slack failed on one hold item: func and shift at FF, -0.4 ps at 1 of 29,325 endpoints, from the input
  ``dma_req_data[116]`` through its hold buffer, input buffer and an OA21 to ``u_dma_port.u_skid.out_data[116]``;
- lock, size, placement, structure, design, grid, crossings, equiv, lvs, parasitics and corners passed.

The capture clock of that register arrives 60.8 ps after the launch reference of the input's budget at FF: its leaf
buffer ``clkbuf_leaf_102_clk`` takes 61.4 ps behind a branch buffer that drives 68 fF.

Project checks
==============

``make nb8-checks ODB=build/nb8/pongola_kvc_nb8/6_final.odb`` passed 6 of 6. The insertion delay
(``insertion_delay_routed.rpt``, OpenRCX parasitics) reads 232.2 to 303.2 ps, mean 262.2 ps, at SS against 350 ps;
the SLVT share is 6.1% of 76,540 cells, and utilization 53.0%.

Not run or not checked
======================

- bench, coverage, macros, exceptions, clocks, constrained, sdc, power, routing, gatesim, rtl, drc, ir, mutants,
  goals and record did not run on this GDS before the run was stopped.
- The retry of eco_drt.tcl was seen to work on this database only; a second DRT-1231 in the retry, and the third
  stop that ends the stage, were not met.
