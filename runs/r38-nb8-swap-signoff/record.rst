====================================================================
r38: the derivative's listed clock gate swap, and SIGNOFF PASS
====================================================================

``make nb8-gds NUM_CORES=8`` from the timing ECO's database of run r37, with the finish stage's new inputs of commit
0bf5165: nb8/flow/scripts/eco_swap.tcl, sourced as ``PRE_FILLCELL_TCL`` of the derivative, applies the swaps listed in
nb8/flow/eco_swaps.txt to the routed database before the fill cells. Then ``signoff run
signoff/pongola_kvc_nb8.toml -j 13 --record`` on the GDS, from 07:40 UTC, beside CI (run r40), drc-tiles and two
tree trials (run r39) for parts of its time, and ``make nb8-checks`` on the final database. Every stage before finish
kept its stamp. ``layout_small.png`` is the routed layout and ``placement_small.png`` the cells and macros.

The swap
========

Run r37's sign-off run failed hold at FF by 0.4 ps at one endpoint, ``dma_req_data[116]`` to
``u_dma_port.u_skid.out_data[116]``, whose capture clock comes 60.8 ps after the launch reference of the input's
budget. ``eco_swaps.txt`` swaps the clock gate in front of that register and eight others of the skid buffer,
``clock_gate_split_435``, from ICGx5 LVT to ICGx5 SLVT: same size and pins, so no wire changes. The timing sessions of
``hold_trial.tcl`` and ``hold_trial_ff.tcl`` (outputs ``hold_trial.txt`` and ``hold_trial_ff.txt``) read the swap's
change on run r37's sign-off SPEF as +2.5 ps at the endpoint, with setup into the nine registers and hold from them
keeping 115 ps and 22 ps or more. Their absolute slack at the endpoint (-9.5 ps with both corners loaded, +4.0 ps with
the fast corner alone) differs from the sign-off's -0.4 ps, so only the change was taken from them. The stage logged:

::

    eco_swap: clock_gate_split_435 ICGx5_ASAP7_75t_L -> ICGx5_ASAP7_75t_SL
    eco_swap: 1 instances swapped from eco_swaps.txt

Fill, final report and GDS took 12 min 19 s (largest resident set 3.4 GB). ``make nb8-eco-swap-test`` shows the
script refusing a master of another size, a pin that the instance does not drive and an unreadable line, and applying
the list (8 s).

Sign-off
========

A first sign-off run on this GDS (``signoff_run_stopped.txt``) passed every slack item and failed only because
signoff/pending still held the derivative's slack row ("nothing fails under the pending row: remove the row"). The
row was removed (commit 2f7f32d) and the run started again. ``signoff_run.txt`` is that second, complete run:

::

    SIGNOFF PASS pongola_kvc_nb8: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ==================================================================================
Figure                         r38 (report.json of build/signoff/pongola_kvc_nb8)
=============================  ==================================================================================
Setup, worst                   +8.1 ps func SS (TT +98.9, FF +142.1; shift SS +627.0)
Hold, worst                    +2.0 ps func and shift FF (func SS +28.7, TT +17.7)
Worst setup path               ``dma_rsp_ready`` to ``u_dma_port.dma_rsp_data[8]`` (``worst_setup_ss.txt``)
Swapped endpoint               ``u_dma_port.u_skid.out_data[116]``, hold +2.0 ps at FF (``hold_ff_swapped_path.txt``)
Clock latency, skew, slew      255.4 ps at SS, skew 67.6 ps, port skew 34.8 ps, clock slew 43.2 ps
Electrical                     13 of 13 items
Power                          68.13 mW at TT on the workload (macros 31.80 mW, clock 10.53 mW, leakage 1.44 mW)
IR drop, static                1.66% VDD, 1.71% VSS (12.0 mV), 56 feed points a rail
Routing, DRC, LVS              0 router violations; drc 0 on 131 of the die's 651 windows (54,224 markers in 17
                               rules that stock blocks break, not judged); lvs 7 of 7
Bench                          1 and 1 groups per cycle, read latency 8 cycles, 8,314 cycles
Coverage, mutants              921/921 lines, 395/395 branches; mutants 30 of 30 (2 proved equivalent), control
                               20 of 20
Cells, area                    59,442 after synthesis; 76,540 placed; cell area 11,224.7 um2; 1,022,904 um of wire
=============================  ==================================================================================

``--record`` wrote the derivative's 17 main figures to runs/signoff.csv, so later runs' ``record`` check compares
against them.

Project checks
==============

``make nb8-checks ODB=build/nb8/pongola_kvc_nb8/6_final.odb`` passed 6 of 6: floorplan check, utilization 53.0%,
SLVT share 6.1% of 76,540 cells, insertion delay 232.2 to 303.2 ps at SS (``insertion_delay_routed.rpt``), reset
simulation and scan flush of 16 chains.

Six-bank inputs
===============

The input lists of the six-bank block's eight stages, as the Makefile gives them at the six-bank level (printed by
``make --eval`` in this work tree and in a work tree of commit fa032c2), are equal, and ``git diff fa032c2`` shows no
change in their 59 files, nor in eco/, rtl/, tb/, flow/, constraints/ or design.json. Every stage hash of release 1.0
and ECO 1 is therefore that of release 1.1 (finding N2). The Makefile's ECO and finish recipes now name the script and
the fill hook by variables, which are the released script and nothing at the six-bank level.

Not run or not checked
======================

- The drc check judges 131 of the 651 windows; ``make drc-tiles RELEASE=nb8`` on every window is run r41.
- The derivative's views (``make views RELEASE=nb8``) were written after this run (run r41).
- The hold margin at FF is 2.0 ps; a block-level margin for a top (the 4 to 6 ps that flat timing at a top has cost
  elsewhere) is not held.
