=====================================================================
r19: first layout of ECO 1, stopped at sign-off on long scan links
=====================================================================

Run r19 is ``make eco1 NUM_CORES=8`` at commit 5373100 with the Makefile of f9b34c9, on release 1.0's final
database as run r17 rebuilt it (build/pongola_kvc linked to r17's build). It is the first layout of ECO 1
(READ_HOLDS and ID version 2) and was judged by ``signoff run signoff/pongola_kvc_eco1.toml -j 8`` in a folder of its
own, which was stopped after 14 checks to free memory for the next run.

An earlier start of the same stage was killed by the kernel's out-of-memory handler in its detailed routing (exit
137), while release 1.0's sign-off run and the testbench's mutant runs shared the machine: the router takes about
34 GB of the 47. A paused ``make signoff`` in a fresh clone (run r18) was stopped for the same reason.

Netlist patch
=============

``eco/eco1_patch.py`` compared the released netlist (242,215 instances with fill) with the patched synthesis:

    104 endpoints change function, 34 registers are new
    160 endpoints of u_apb_slave., u_register_file. proved unchanged
    19 endpoints keep their released driver with one input reconnected
    check: 14680 of 14680 endpoints of the patched synthesis match
    proof: 138 of 138 patched endpoints equal the patched synthesis (441 z3 calls; 9 matches and 1 rewirings that
    simulation found were refused by proof)
    448 logic cells and 34 registers added, 279 cells removed, 104 pins reconnected, 113 released nets reused

The changed endpoints are the APB slave's read data (32), ready, error, request, state (3 of the one-hot bits),
address (12), write and data (21) registers, and the register file's read data (32) and error. One of them,
``u_apb_slave.state_q[2]``, only the proof found.

Layout
======

The 482 cells took the sites of 598 fillers and decaps, 1.7 um from their target at the median and 16.8 um at most,
and 1,632 fillers refilled the gaps. Detailed routing of the 903 touched nets converged with no bound: 4431, 238,
183, 6, 1, 1 and 0 violations in 26 min 26 s at 8 threads, with a peak of 35.7 GB. The final report and GDS took
5 min 34 s.

Sign-off, as far as it ran
==========================

``signoff_run_partial.txt`` is the run's log up to the stop. Passed: lock, size, placement, structure, grid,
equiv, crossings, design, parasitics, corners and lvs. The project's own checks on the ECO's database passed 6 of 6
(floorplan check with the chains, utilization, SLVT share, insertion delay, reset simulation, scan flush with the
ECO's chain list). Failed:

* frozen: the 598 removed fillers and decaps, listed under ``except``, "match no change". The check does not count
  physical cells, so the list names only the 279 replaced cells from the next run on.
* electrical and slack: the new scan links. Each new register went in front of a member of a shortest chain, and a
  member on the register's own clock net was preferred wherever it lay. The chains are columns across the core, so
  most links crossed it unbuffered: the slew at ``u_register_file.counter[4][31]/SI`` reached 1.531 ns at SS (limit
  0.32), 18 hold cells that had driven a member's scan input drove the long wire instead (up to 59.4 fF against
  23.04), setup missed by 64.3 ps at SS in mode func on the link from ``u_write_input.u_skid.out_data[391]``, and
  hold by 8.6 ps at FF on the link from ``counter[4][14]`` to ``g_bank[5].u_channel.channel_wdata[50]``.

Fix
===

Commit 6f9270a takes the nearest member of a shortest chain (one on the register's clock net only within 20 um),
puts a BUFx4f at each end of a link longer than 20 um, and a delay cell in front of the member unless both lie near
on one clock net. Run r20 is the layout with that fix.

The picture ``eco_cells_zoom.png`` shows the north-east corner of the placed layout with the ECO's cells
highlighted: the APB slave's cluster at the top and the register file's below it.
