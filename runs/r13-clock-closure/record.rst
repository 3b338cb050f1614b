=====================================================================
r13: the clock tree balanced at its leaves, repair at global route
=====================================================================

Synthesis to sign-off of the frozen RTL (36f44a1) by one ``make signoff`` in
a fresh clone of the repository with an empty build folder. Synthesis to
placement ran at commit 472211b (4 threads), the clock tree at 001feb2, and
global routing onward at 8303e40 and later (8 threads); the stage hashes show
that every later commit changed only the inputs of the stages after the one
running. Each change against run r10 answers a cause found in r10:

==========================  ==============================  ==================================================
Stage                       r10                             r13
==========================  ==============================  ==================================================
Synthesis                   counter array widened to two    mapped word by word before synthesis proper
                            64-bit words                    (flow/hooks/synth_canonicalize.tcl), so that the
                                                            rtl check pairs its registers
Repair margins              setup 0 ps, slew and            setup 20 ps, slew and capacitance to 80% of their
                            capacitance to the limits       limits (flow/repair.mk)
Clock gates                 up to 32 registers and 40 um,   up to 16 registers and 30 um, every group split
                            groups of four never split      for its extent (clock_gate_split.tcl)
Register leaves             as the tree builder left them   leaves more than 20 ps early buffered, leaves
                                                            more than 25 ps late fed from a tree net nearer
                                                            the root (port_clocks.tcl)
Port-register buffers       BUFx4                           BUFx12f, the tree's own buffer
Hold after the tree         hold repair                     hold repair, then a delay cell at each endpoint
                                                            that it leaves (hold_patch.tcl)
Repair at global route      off                             the flow's design and timing repair on
ECO                         SLVT swap (trial)               SLVT swap, then delay cells at the routed hold
                                                            endpoints, routed again (eco_apply.tcl)
==========================  ==============================  ==================================================

The outline, pins, density, padding, tree settings and global-routing
adjustments are those of r10.

Synthesis and placement
=======================

Synthesis gives 57,399 cells and 25,241.2 um2 (r10: 56,986 cells), the
difference being the register file's counter array, now four 32-bit words
with their own read logic. Placement took 30 minutes at 4 threads. The
placed design is 26,994 um2, 53% of the core. ``placement.png`` is the
clocked placement; it spreads the logic from corner to corner as r10 did.

Placed timing at SS with ideal clocks is -105.0 ps WNS and -6.36 ns TNS
(r10: -58.6 ps). The worst path is the one of r10, from the DMA request
register through the page compare and the side-table write data to the read
scale patch (``u_read_scale.r4_value``).

Clock tree
==========

``clock_gate_split.tcl`` split 75 gates into 852 clones (r10: 549 gated nets
in all; now 950). The tree took 25 minutes with its repairs. Before
``port_clocks.tcl`` the port registers lay from -29.8 to +41.1 ps of the
mean arrival (266 ps at SS, placement parasitics). The register-leaf step
buffered 42 early leaves in two rounds and fed six late leaves from nearer
the root, among them the three leaves of the DMA response registers at the
north-west end of the north edge (+41.1, +37.8 and +37.4 ps to -6.5, -7.2 and
-7.8 ps); one port buffer followed. The port registers then lay from -21.2 to
+21.4 ps.

Setup repair (300 iterations) took WNS from -185.6 ps, on clock-gate
enables, to -11.7 ps; hold repair inserted 4,164 buffers (r10: 4,502) for
9,696 endpoints, and ``hold_patch.tcl`` put 99 delay cells on the endpoints
it left, three lacking the setup slack. The stage ended at -11.7 ps of setup
(TNS -0.64 ns) and +14.2 ps of hold (r10: -1.0 and -28.6 ps).

Global routing
==============

Global routing converged with no overflow after 20 extra iterations in 16
minutes (r10: 10 in 9 minutes). The last gcells in overflow, all of one
horizontal overflow each, lay at x = 124 to 136 um below the north centre
after 10 iterations (14 gcells, y = 162 um) and on the same stretch of the
spine after 15 (10 gcells, y = 108 um), where the middle bank column's spine
crossing meets the horizontal buses (``congestion_grt.txt``). The flow's repair on the
global routes then ran for 35 minutes: design repair inserted 653 buffers in
354 nets, setup repair took WNS from -136.9 ps to -15.1 ps, and hold repair
from -45.7 ps on one scan input to -30.7 ps there, 39 buffers in all
(RSZ-0064). The flow's report after the stage reads -26.9 ps WNS and
-0.27 ns TNS.

With the constraints read again against the built tree, as sign-off reads
them (``worst_paths_grt.txt``), the global routes give -46.1 ps WNS, -2.83
ns TNS on 185 endpoints and -11.1 ps of hold on one endpoint. The worst
paths run from the input ``dma_rsp_ready`` to the DMA response registers
``u_dma_port.dma_rsp_data``, whose leaves the register-leaf step had moved:
on the global routes they arrive 58.7 ps before the mean reference pin
(303.9 ps), where the estimate after the tree put them 7 ps before the mean. Their
input budget of 480 ps from the mean leaves 409 ps for the path.

Detailed routing
================

Detailed routing converged to 0 violations in five iterations and 100
minutes at 8 threads, at up to 32.4 GB (``drt_iterations.txt``):

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          18,974      36.1
1          1,587       47.3
2          582         13.2
3          9           3.4
4          0           0.1
=========  ==========  ========

The routed wire is 0.922 m with 765,156 vias (r10: 0.876 m, 726,973).

ECO
===

On the OpenRCX parasitics of the routed database the ECO stage reads
-31.7 ps WNS, -1.53 ns TNS and -11.6 ps of hold (r10: -70.1 ps, -4.44 ns and
-26.3 ps). The SLVT swap changed 188 cells in two rounds and took setup to
-27.3 ps (TNS -0.98 ns); no LVT cell is left on the failing paths. Three
hold endpoints were under the ECO's 3 ps margin, each with the setup slack
for a delay cell, and ``eco_apply.tcl`` inserted the three cells, legalized
them with every other instance locked and routed their six nets again.

Before the ECO (``worst_paths_routed.txt``) every one of the 20 worst setup
endpoints is a DMA response register (``u_dma_port.dma_rsp_data``) on a path
from the input ``dma_rsp_ready``, from -31.8 ps down; the two hold misses are
scan inputs of bank 1's capture registers (-11.6 and -11.3 ps), which hold
repair on the global routes had left at -30.7 ps.

The cause of the setup misses is the register-leaf step. It fed the DMA
response registers' leaves from a tree net nearer the root to bring them
from about +40 ps to the mean, and they came out early instead: 59 ps before
the mean reference on the global routes, where the estimate after the tree
had them 7 ps before it. The
step judged each move on placement parasitics, which put the mean 37 ps
lower than the global routes do, and accepted any move that brought a leaf
nearer the mean, one of them from +33.7 to -29.6 ps. Those registers capture
from an input whose budget counts from the mean, so an early leaf takes its
lead off their setup slack. The next run should hold each move to a window
about the mean (say 0 to +20 ps for registers that capture from inputs) and
judge it on the tree's own wire model.

The detailed routing of the patch went over the whole block, as the main
routing does, and converged in five iterations and 65 minutes at 8 threads,
at up to 35.1 GB (``eco_drt_iterations.txt``): 45 violations after
iterations 0 (30 minutes), 1 (29 minutes) and 2 (1 minute), 2 after
iteration 3 and 0 after iteration 4. This is the first run of the ECO with
new cells to its end on a detail-routed database; on r10's database the same
path inserted 106 cells and its routing was stopped at 20% of the first pass
to free memory for this run (the comment in eco.tcl still says so).

Sign-off
========

The ``signoff run`` inside ``make signoff`` took 51 minutes at 8 cores
(``signoff_make.txt``) and ended SIGNOFF FAIL: 24 checks pass, slack and
electrical are open, clocks fails only because its row in signoff/pending
(r10's figures) no longer fails, and record fails because the figures
differ from r10's recorded ones. The run with ``--record`` that follows
this record writes r13's figures.

=====================  ==========================================  ==========================================
Item                   r10                                         r13
=====================  ==========================================  ==========================================
routing, drc, lvs      clean                                       clean (45,760 stock markers in 16 rules)
setup at SS, func      -70.1 ps, 200 endpoints                     -18.5 ps, 58 endpoints (TNS -0.45 ns)
setup at TT, FF        +81.6, +126.7 ps                            +74.7, +121.1 ps
hold at SS, TT, FF     -2.6, -10.2, -26.3 ps                       +11.6, +10.8, -0.5 ps (worst of both modes)
port registers         47.2 ps (28 of 2,731 over 44.5)             34.9 ps, within the bound
clock-pin slew, TT     131.5 ps, 248 pins over 60 ps               40.3 ps
slew / load at SS      202 / 2 pins                                10 / 1 pins (359.1 ps, 23.27 fF worst)
insertion delay, SS    305.5 ps largest, 250.2 ps mean             325.2 ps largest, 249.3 ps mean
IR drop                1.79%                                       1.87% (13.1 mV)
power, TT              56.78 mW                                    60.30 mW (clock 9.93 mW)
rtl                    65 registers (pairing of the check)         pass (7 of 38,665 points on random cycles)
=====================  ==========================================  ==========================================

The hold miss is one SRAM input, ``g_bank[2].u_channel.u_bank.u_macro/ce_in``
from ``channel_ce``, by 0.5 ps at FF, which the ECO's 3 ps margin on its own
extraction did not list. Power rose by 3.5 mW with the 401 extra clock gates,
the leaf buffers and the repair on the global routes.

The lock check reads N/A in the clone, which has no lock folder beside it.

Views
=====

``make views`` on the final database took 9 minutes beside the sign-off run
(``views_summary.txt``): GDS, LEF abstract, netlist, Liberty and SPEF at SS
and FF, SDC of func and shift, the scan chain list, and the insertion-delay
reports (``views_insertion_delay_ss.rpt``, ``views_insertion_delay_ff.rpt``):
325.2 ps largest and 249.3 ps mean at SS, 234.4 ps largest at FF; port
registers by interface at SS, write 229.8 to 265.2 ps, read 212.6 to 246.8
ps, DMA 216.7 to 269.3 ps; apb_clk 74.1 to 80.5 ps.

Own checks
==========

The own checks of ``make signoff`` all pass on the final database
(``own_checks.txt``): floorplan check, utilization (52.6%), SLVT share (6.0%
of 73,884 cells), insertion delay (325.2 ps largest, PASS), reset
simulation, scan flush (16 chains, 11,991 scan flops, longest 795) and every
bad-input test. ``make signoff`` then exits with status 1 for the sign-off
verdict. The whole ``make signoff`` took 308.5 minutes from the restart after
the clock tree (wall clock; the stages from synthesis to the tree took 55
minutes before it).

Left open, with the cause as far as found
=========================================

- Setup at SS, -18.5 ps on 58 endpoints: the DMA response registers, early
  after the register-leaf step (above). A move should be held to a window
  about the mean, on the side that the register's port paths need, and be
  judged on a wire model that matches the global routes.
- Hold at FF, -0.5 ps on ``g_bank[2]``'s ``ce_in``: the ECO listed only
  endpoints under 3 ps on its own OpenRCX extraction, and this SRAM input
  was not among them; sign-off extracts the layout afresh. The difference at
  this pin is not analysed; a larger margin for the ECO would have taken it.
- Electrical, 10 slew pins and one load pin at SS: the repair on the global
  routes worked to 80% of the limits, and these nets came out longer once
  routed. The ECO does not resize or buffer for slew.
- The ECO's detailed routing goes over the whole block for any patch, about
  30 minutes an iteration at 8 threads.

Recorded sign-off run
=====================

``signoff run signoff/pongola_kvc.toml -j 7 --record`` on the same final
database, with the clocks row gone from signoff/pending, took 46 minutes
and ended SIGNOFF OPEN: 25 checks pass, slack and electrical are open with
the figures above, and runs/signoff.csv now holds r13's figures
(``signoff_record.txt``).
