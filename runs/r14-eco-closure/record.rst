=====================================================================
r14: the ECO on r13's routed database, with clock buffers and resizing
=====================================================================

Run r14 keeps every stage of run r13 up to detailed routing (the stage
hashes of synthesis, floorplan, placement, clock tree and routing are
unchanged; r13's build folder was reused) and runs the ECO stage again with
the new flow/scripts/eco.tcl and eco_apply.tcl of commits 576ad75, daecbf8
and 3434365, then fill, the final report and the GDS (``make gds
NUM_CORES=8``, 76.5 minutes). The sign-off run, ``signoff run
signoff/pongola_kvc.toml -j 7 --record``, and the project's own checks ran
on the final database beside each other (``signoff_record.txt``,
``own_checks.txt``). ``make signoff`` was not run as one command for this
run; the run from an empty build at the same commit is r15 (below).

What the ECO now does
=====================

r13 left three classes open after its ECO (runs/r13-clock-closure/record.rst):
58 setup endpoints at SS, all capture registers clocked 0 to 21 ps before
the mean arrival from which the port budgets count (52 of them the DMA
response registers behind ``dma_rsp_ready``); one SRAM ``ce_in`` 0.5 ps
short of hold at FF, which the ECO had read above its 3 ps margin; and 10
slew pins and one load pin at SS, each on a net of 100 to 180 um from a
BUFx2 or BUFx3, a scan flop or a scan output's buffer. The ECO session, on
the routed parasitics, now goes on after the SLVT swap:

1. Drivers of slew and load misses. Every net with a pin over 90% of the
   320 ps slew limit, or over its load limit, has its driver resized to the
   next size of its kind and Vt, round by round (four rounds). A scan flop,
   or a cell that has no larger size, gets a BUFx6f beside it that takes
   its loads, if its setup slack covers the buffer.
2. Clock buffers for early capture registers. The registers of each clock
   net under 5 ps of setup slack, with those of the same net within 5 ps
   more, get a buffer in front of their clock pins. Six masters are tried
   in the session, fastest first, and the first that brings the group to
   5 ps while the registers keep 5 ps of hold at their D inputs, 5 ps of
   setup on what they launch, lie within 30 ps of the mean arrival and see
   under 60 ps of clock slew at SS is kept (else the best, or none). Two
   passes.
3. Delay cells on hold endpoints under 10 ps (3 ps in r13), each with the
   setup slack for one.

``eco_apply.tcl`` replays the four lists on the router's database in a
session of its own, legalizes the new and resized cells with every other
instance locked, destroys the wires of their nets and routes them again,
globally and in detail.

Two tool faults were met on the way and are handled in eco.tcl. The
timer's kept worst slack and TNS went stale after edits in the session
(-390.8 ps reported where no path was under -18.3 ps), so the ECO's reports
take their figures from the paths themselves. And a buffer inserted after
cell swaps, before any other buffer, stops with "inconsistent parasitics
state" (EST-0104): trials on r13's database showed swap-then-insert failing
and insert-swap-insert or swap-reread-insert passing, so the first insert
that meets the error reads the parasitics again (no net has changed its
pins by then) and is repeated. The extraction now runs in a session of its
own. The first two attempts of this run stopped on EST-0104 after 4 and 8
minutes.

The trial before the run, on r13's signed-off database with sign-off's own
SS and FF parasitics, gave 32 resizes, 9 drive buffers, 15 clock buffers
and 27 delay cells, setup from -18.2 to +2.1 ps, and legalization of all
83 cells with none moved more than 2.1 um.

ECO
===

On the OpenRCX parasitics of r13's routed database (``eco_log.txt``):

=====================================  ==================  =================
Step                                   Setup worst, count  Hold worst, count
=====================================  ==================  =================
routed, as r13 left it                 -31.7 ps, 108       -11.6 ps, 2
188 cells to SLVT (two rounds)         -27.3 ps, 73        -11.6 ps, 2
32 resized, 9 drive buffers            -27.3 ps, 73        -11.6 ps, 2
22 clock buffers, 145 registers        -3.2 ps, 1          -11.6 ps, 7
=====================================  ==================  =================

The resizing rounds took 41, 13, 10 and 8 drivers; 9 pins stayed over 90% of
the slew limit, of them eight scan output ports (the port's own slew, which
sign-off does not judge) and one pin at 307.9 ps. The clock buffers are
BUFx8 (LVT) on the three leaves of the DMA response registers (29, 29 and 11
registers) and on their port-buffer net (5), and BUFx12f elsewhere, on 1 to
22 registers (``eco_log.txt``). The one endpoint left under 0 on this
extraction, ``u_dma_port.dma_rsp_data[17]`` at -3.2 ps, sits behind a clock
buffer already (``eco_worst_paths.txt``). 32 hold endpoints were listed
(29 scan inputs, one SRAM ``ce_in`` and two SRAM ``wd_in`` bits), each for
an HB2xp67.

``eco_apply.tcl`` applied 188 swaps, 32 resizes, 31 buffers and 32 delay
cells, and destroyed the wires of 127 of the 190 nets on them (the rest are
new). The detailed routing went over the whole block and converged in six
iterations and 59.6 minutes at 8 threads, at up to 33.7 GB
(``eco_drt_iterations.txt``): 659 violations after iteration 0 (26.4
minutes), 55 after iteration 1 (26.9 minutes), 52, 2, 2 and 0. The flow's
final report then reads +5.41 ps of setup on its own parasitics.

Sign-off
========

``signoff run signoff/pongola_kvc.toml -j 7 --record`` took 50.4 minutes
and ended SIGNOFF FAIL with 26 checks passing and electrical failing
(``signoff_record.txt``); lock, frozen, antenna, rebuilt, levels and faults
read N/A as in r13 (the clone has no lock folder beside it), and record is
N/A because this run wrote runs/signoff.csv. The ECO's run r14b followed
with the cause of the electrical failure mended (below).

=====================  ==========================================  ==========================================
Item                   r13                                         r14
=====================  ==========================================  ==========================================
routing, drc, lvs      clean (45,760 stock markers)                clean (45,739 stock markers), 0 shorts
setup at SS, func      -18.5 ps, 58 endpoints                      +5.4 ps
setup at TT, FF        +74.7, +121.1 ps                            +88.1, +123.5 ps
hold at SS, TT, FF     +11.6, +10.8, -0.5 ps (worst of both modes)  +12.5, +11.0, +6.5 ps (worst of both modes)
port registers, SS     34.9 ps                                     35.2 ps (at most 44.45)
clock-pin slew, TT     40.3 ps                                     41.6 ps (at most 60)
slew / load            10 / 1 pins                                 2 / 1 pins, all on two of the ECO's cells
IR drop                1.87% (13.1 mV)                             1.87% (13.1 mV)
power, TT              60.30 mW                                    60.44 mW (clock 10.06 mW)
rtl, equiv, gatesim    pass                                        pass
=====================  ==========================================  ==========================================

The worst setup path at SS is now ``u_dma_port.t3_bank[0]`` to
``u_dma_port.g_entry[3].data_q[19]`` (+5.4 ps); the input paths from
``dma_rsp_ready`` lead at TT and FF. The worst hold at FF is a scan input of
bank 1 (+6.5 ps).

The electrical failure is the ECO's own: the delay cells of two SRAM inputs
(``eco_hold_29`` and ``eco_hold_31``) slew at 349.5 and 487.1 ps at SS, and
one drives 25.73 fF against its 23.04 fF limit. ``eco_apply.tcl`` placed
each delay cell at its instance's origin, which for a macro is its corner:
``g_bank[2]``'s ``ce_in`` lies 117 um from it along the macro's edge. Commit
da367d9 places each delay cell at its pin.

Own checks
==========

The own checks of ``make signoff``, run one by one on the final database
beside the sign-off run, all pass (``own_checks.txt``): floorplan,
utilization 52.6%, SLVT share 6.0% of 73,944 cells, insertion delay 325.1 ps
largest (at most 350), reset simulation, scan flush (16 chains, 11,991 scan
flops, longest 795) and the three bad-input tests.

Views
=====

``make views`` on r14's final database took 7.3 minutes beside the sign-off
run. The views are not committed; r14b's database replaces them.

Runs that follow
================

- r14b: the same ECO with commit da367d9 (delay cells beside their pins),
  in a copy of r14's build folder, so that only the ECO and the later stages
  run again. Its record follows this one.
- r15: ``make signoff`` in a fresh clone with an empty build folder, started
  at commit 576ad75 with 8 threads throughout; the commits that followed
  (daecbf8, 3434365, da367d9) change only the ECO's scripts and were pulled
  before its ECO stage. Its synthesis, floorplan, placement and clock tree
  ran, and its global routing repeated r13's to the figure (hold repair
  stuck at -30.657 ps on the same scan input). Its detailed routing was
  held while the ECO routing and the sign-off runs of r14 and r14b used the
  memory (47 GB in all, about 33 GB for each detailed routing).
