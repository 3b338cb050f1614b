====================================================================
r21: third layout of ECO 1 (READ_HOLDS, release 1.1 candidate)
====================================================================

Run r21 is ``make eco1 NUM_CORES=8`` at commit df36032 on release 1.0's final database from run r17 (build/pongola_kvc
linked to r17's build), judged by ``signoff run signoff/pongola_kvc_eco1.toml -j 8 --record`` in a folder of its own
(``signoff_run.txt``) and by ``make eco1-checks``. It is the third of three layouts of ECO 1 (runs r19, r20 and r21),
each with a different fix of what the one before failed. It was not run from a clean checkout: the release 1.0 stages
came from run r17's build, whose stage inputs equal those of this commit.

The change
==========

The netlist patch (``patch_report.txt``, eco/eco1_patch.py) compared the 242,215 instances of the released layout
with the patched synthesis over 16,384 random patterns, and proved its choices with z3:

    104 endpoints change function, 34 registers are new
    160 endpoints of u_apb_slave., u_register_file. proved unchanged
    19 endpoints keep their released driver with one input reconnected
    35 buffers added for new nets of more than 8 loads
    check: 14680 of 14680 endpoints of the patched synthesis match
    proof: 138 of 138 patched endpoints equal the patched synthesis (441 z3 calls; 9 matches and 1 rewirings that
    simulation found were refused by proof)
    483 logic cells and 34 registers added, 279 cells removed, 104 pins reconnected, 113 released nets reused

The replaced logic is the APB slave's decode with the next state of its read data, ready, error, request, state,
address, write and data registers (bits 9:8 of the read data among them, for the ID), and the register file's read
data and error. The new logic is the READ_HOLDS counter, its event register, its clear and its saturation flag. The
layout had no spare cells, so every cell is new.

Layout
======

The new cells took the nearest runs of abutting fillers and decaps beside their logic: 681 cells (483 logic cells, 34
registers, 130 scan repeaters, 34 scan delay cells) on the sites of 797 fillers and decaps, 1.7 um from their target
at the median, 6.5 um at the 90th percentile and 22.7 um at most. 2,163 fillers refilled the gaps. No released cell
moved. The 34 registers were spread over the six clock leaves that clock the released counters, 5 or 6 on each
(``clock_arrival.txt``), and joined the shortest chains, two or three to each of chains 0 to 14 (796 to 797 flops).
Nineteen of their scan links cross the core and carry repeaters. Global routing was incremental, and detailed routing
of the 1,094 nets whose pins changed converged with no bound: 2899, 228, 143, 11, 5, 5 and 0 violations in 27 min 21 s
at 8 threads (peak 35.3 GB). The final report and GDS took 6 minutes.

At SS the new registers are clocked within the spread of the released registers on their leaves, or at most 0.9 ps
after the latest of them (leaves 20, 21 and 25, ``clock_arrival.txt``).

Sign-off
========

The sign-off run (``signoff_run.txt``, 37 minutes beside other runs) ended

    SIGNOFF FAIL pongola_kvc_eco1 (not signed off): 25 passed; failed: slack, clocks, electrical, goals;
    not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench (11 runs, the directed READ_HOLDS tests among them), coverage, mutants, gatesim, size,
structure, crossings, equiv (against the resynthesized patched RTL), rtl (against the patched RTL), frozen (no cell
moved; 681 cells added, the 279 replaced cells removed, none resized), placement, grid, macros, routing, drc (112 of
560 windows, no judged marker), lvs, ir (1.63% on VDD, 1.85% on VSS), power (59.56 mW on the patched bench's
workload), parasitics, corners, sdc, constrained and exceptions. The record check wrote the level's 17 figures to
runs/signoff.csv for the first time.

Failed, each with its cause:

* slack: hold at FF, -4.9 ps on 19 endpoints (``timing_tables.txt``). Two scan links into chain members behind an
  HB2xp67 delay cell (-4.9 and -3.4 ps), 16 APB data registers whose new input muxes took ``apb_pwdata`` from the
  port net, ahead of the hold cells that the released muxes read (-2.4 ps worst), and
  ``u_register_file.counter[0][2]`` to ``counter[0][3]`` (-2.6 ps), released logic on a leaf that took new
  registers. Setup passes at every corner: +3.1 ps at SS (release 1.0: +4.4 ps).
* electrical: 34 pins over the slew limit at SS (0.377 ns against 0.32 ns), the loads of the scan flop
  ``u_cfg_bridge.access_addr[2]``, whose net took 25 new loads, and 27 APB input ports that reach new logic with no
  buffer between (``port_buffers``).
* clocks: clock-pin slew at TT 73.0 ps against 60 ps on 17 pins of one counter leaf; new registers sat beside their
  anchors, which another leaf clocks, so the leaf's wire grew.
* goals: 1,460 nets routed again, against the 1,094 whose pins changed; the detailed router's repair moved 366
  neighbours, which the plan did not allow for.

Commits 29f34ff and 6c82500 address the first three: every input port is taken after its input buffer or hold cell,
more than 4 new loads of a released net go through buffers, the delay cells in front of chain members are HB4xp67,
and each new register is placed beside the nearest register of its own leaf. The hold miss of ``counter[0]`` has no
fix of its own in them.

The project's own checks on the ECO's database passed 6 of 6: floorplan check (chains included), utilization, SLVT
share, insertion delay (325.4 ps largest at SS, against 325.1 ps in release 1.0), reset simulation and the scan flush
through the ECO's chain list.

Pictures
========

``eco_cells_small.png`` shows the placed cells of the ECO's layout with the macros outlined and the ECO's cells
highlighted, and ``eco_cells_zoom.png`` its north-east corner: the APB slave's cluster at the top and the register

What was not run
================

``make views`` was not run on this database, which does not sign off. ``make signoff`` from a clean checkout, which
builds both releases and signs off both levels, was not run for release 1.1 (run r18 was stopped for memory).
