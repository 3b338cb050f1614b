=====================================================================
r10: the frozen RTL on the outline at freeze, routed to convergence
=====================================================================

Synthesis to GDS of the frozen RTL (36f44a1) with ``make`` stage by stage at
8 threads, from an empty build folder. Synthesis to the clock tree ran at
commit c20b5f3, routing at a36b6bb and the ECO at the commits named below.
The settings differ from run r07 in every stage after synthesis, each change
for a cause seen in r07:

=============================  ==============================  ===================================================
Stage                          r07                             r10
=============================  ==============================  ===================================================
Outline                        272.97 x 188.19 um core,        268.49 x 188.19 um core, die 52,518 um2, 53.0%
                               die 53,381 um2, 52.1%
Pins                           placer's choice on each edge    every interface along its whole edge in element
                                                               order, handshakes at the middle (io_pins.tcl)
Placement                      density 0.60, no padding        density 0.55, 2 sites of padding in global and 1 in
                                                               detailed placement
Clock tree                     tree of commit 0172271          tree of commit d143d17, tree nets above the leaves
                                                               with double spacing, port registers' clocks
                                                               buffered towards the mean (port_clocks.tcl)
Global routing adjustments     M2 0.30, M3 0.20, M4-M7 0.10    M2 0.50, M3 0.35, M4 0.20, M5-M7 0.00
Detailed routing               bounded at two iterations       router's own limit
Scan inputs                    no buffer                       a buffer at each scan_in pin
=============================  ==============================  ===================================================

Synthesis and placement
=======================

Synthesis gives the same netlist as r07 (25,166.5 um2 with the macros). The
design is 26,914 um2 after placement, 53% of the 50,527 um2 core.
``placement.png`` shows the cells spread over the west and east regions
from corner to corner, in the channels and in the spine, where r07 had
packed them into the upper west and the lower east (runs/r07-full/
placement.png). Global placement took 782 s.

Placed timing at SS with ideal clocks is -58.6 ps WNS and -1.71 ns TNS on 88
endpoints, against -38.3 ps in r07 (``worst_paths_place.txt``). The merge
loop has -4.4 ps and the quantizer +13.5 ps; the worst endpoints are the
read scale registers that a DMA scale write patches (``r4_value`` to
``r6_value``), fed from the DMA request register, which now stands with its
pins along the north edge.

Clock tree
==========

The stage of commit d143d17 with the NDR and the port clocks took 15
minutes. ``port_clocks.tcl`` finds 2,750 registers on port paths of
``clk``; after the tree they lie from -35.3 to +51.7 ps of the mean arrival
of 279.0 ps at SS (placement parasitics). Ten buffers on the clock pins of
the early groups bring the earliest to -24.5 ps; the late side stays at
+51.4 ps, the DMA response registers ``u_dma_port.dma_rsp_data`` on a
free-register leaf at the north-west end of the edge (82 ps through the leaf
buffer and its input wire, against about 40 ps for most leaves). The sign-off
bound is 44.5 ps.

Setup repair ended at -1.0 ps (TNS -4.0 ps) and hold repair inserted 4,502
hold buffers for 9,479 endpoints, leaving -28.6 ps (RSZ-0064) on the scan
inputs of the DMA response registers, whose launching skid-buffer registers
are clocked 80 ps earlier at FF. r09 needed 583 hold cells on the r07
placement: the spread placement puts chain neighbours on gate groups with
more skew between them.

Global routing
==============

The first attempt (commit c20b5f3, 10% kept spare on M5 to M7) ended after
30 congestion iterations and 41 minutes with 33 overflows on M6, over the
banks, where M6 is the only horizontal layer (``grt_attempt1.txt``). With
no spare capacity kept on M5 to M7 (commit a36b6bb), whose straps are
already taken off their capacity and which carry no pins, global routing
ended with no overflow after 10 congestion iterations in 9 minutes: 1.02 m
of wire, 43.5% of M2 and 38.6% of M3 in use (``congestion_grt.txt``).

Timing on the global routes is -59.2 ps WNS, -3.97 ns TNS on 210 endpoints
and -28.8 ps of hold, against -596.7 ps in r07 (``worst_paths_grt.txt``).
The worst paths are the enables of the write skid buffer's clock gates at
the south-west corner, reached from the DMA request register through the
DMA ordering wait that stalls the write pipeline (-59.2 ps, 188 um of reach
from the north edge to the corner), and the read scale patch paths
(-52 ps).

Detailed routing
================

Detailed routing converged in six iterations and 75 minutes at 8 threads,
at up to 32 GB, with 0 violations (``drt_iterations.txt``):

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          18,435      29.4
1          1,622       32.9
2          653         9.3
3          15          2.8
4          7           0.1
5          0           0.1
=========  ==========  ========

Iteration 0 left 5,574 end-of-line keep-outs, 3,501 rechecks and 1,208
shorts on M2 and 2,025 rechecks and 716 spacings on M3, against 28,943
violations in all after r07's iteration 0. The routed wire is 0.876 m with
726,973 vias. ``routing.png`` is the routed block.

With OpenRCX parasitics of the routed database the ECO reads -70.1 ps WNS,
-4.44 ns TNS and -26.3 ps of hold before its repair.

ECO
===

The ECO stage (``flow/scripts/eco.tcl``) ran for the first time on a
detail-routed database, three times, and none of the attempts gave a
usable database:

1. Hold repair, then setup repair. Setup repair stopped on its first net
   (RSZ-0074: the global route of ``_16568_`` reached one of its two pins),
   and hold repair reported +15.0 ps after two buffers, figures that the
   extracted timing did not confirm. The run was stopped in its detailed
   routing.
2. The same with the resizer's estimates set from placement: the same
   RSZ-0074. Trials on the routed database showed that setup repair without
   the router's incremental mode stops with a crash in the router's callback
   (``grt::GlobalRouter::addDirtyNet``).
3. Setup repair first, then hold repair. Setup repair again stopped at once;
   legalization then moved 1,433 cells by up to 17 um, and the detailed
   routing of the patch reported 1,034,276 violations at 30% of its first
   iteration, and was stopped.

The kit's LVT and SLVT cells differ only in their implant layers (the LEF
macros are the same apart from the LVTN/SLVTN layers), so swapping LVT cells
on the failing paths to SLVT needs no routing. A trial on the routed
database with its extracted SPEF swapped 642 cells in one round and took
setup from -70.1 ps (TNS -4.44 ns) to -47.9 ps (TNS -0.90 ns), with all
72,942 wires kept. Made the ECO stage's default (commit 2252416), it gave
the same -47.9 ps through ``make gds``, and a sign-off run on that database
(stopped after 13 checks, ``signoff_slvt_eco_partial.txt``) found setup
-47.9 ps on 37 endpoints, hold unchanged, and lvs failing: 12 wire shapes on
M2 of the database are missing from the GDS (``gds/wires``), where the
router's database copied directly is clean. With the swap turned off and the
stage writing the database it had loaded and extracted, ``make signoff``
found the same 12 shapes missing (``signoff_pass_through_partial.txt``), so
the fault lies in writing the database from the session that extracted it,
not in the swap. The stage now copies the router's database by default, and
with ``ECO_SLVT=1`` applies the swap to a fresh copy in a session of its own
(``flow/scripts/eco_apply.tcl``, commit bab1e1f); that path has not been run
through sign-off yet.

The first sign-off run below is on the router's database with fill, made by
the flow's fill, final report and GDS steps run directly while the ECO stage
had not completed. The database was then rebuilt by ``make gds`` with the
ECO stage passing it on, and ``make signoff`` ran on it (section Sign-off by
make).

Sign-off
========

``signoff run signoff/pongola_kvc.toml -j 11 --record`` on the final
database took 39 minutes (``signoff_full.txt``, ``signoff_figures.txt``).
It ends SIGNOFF FAIL only because the routing, drc and lvs rows of
signoff/pending no longer fail and must go; 21 checks pass. The routing is
clean (0 router violations), drc finds no class of error beyond a stock
block's (44,411 markers in 15 rules that stock blocks break, on 112 of 560
windows), and lvs is clean. The items still open:

=====================  ==========================================  ==========================================
Item                   r07                                         r10
=====================  ==========================================  ==========================================
routing                4,494 router violations, 407 shorts         0
drc                    202 markers in 11 rules                     none beyond a stock block's
lvs                    200 shorts, one VDD to VSS                  clean
setup at SS            -693.2 ps, 4,094 endpoints                  -70.1 ps, 200 endpoints (-3.83 ns)
setup at TT, FF        -414.3 ps, -293.6 ps                        +81.6 ps, +126.7 ps
hold at SS, TT, FF     -311.4, n/a, -286.4 ps                      -2.6, -10.2, -26.3 ps (63 endpoints at FF)
port registers         up to 327.5 ps from the mean                up to 47.2 ps (28 of 2,731 over 44.5 ps)
clock pin slew, TT     263 ps, 42 pins                             131.5 ps, 248 pins over 60 ps
slew / load at SS      1,662 / 30 pins                             202 / 2 pins
insertion delay, SS    687.4 ps largest                            305.5 ps largest, 250.2 ps mean
IR drop                2.29%                                       1.79% (12.5 mV)
power, TT              59.85 mW                                    56.78 mW
rtl                    65 registers (not analysed)                 the same, a fault of the check's pairing
=====================  ==========================================  ==========================================

``dma_req_ready``, which missed its output budget by 215.6 ps in r07, meets
it: the worst output is the DMA response data. Its path was a register
driving the port directly (``u_dma_port.u_skid.in_ready`` to the pin), not a
deep cone, so no RTL change was made; with the pins along the north edge the
register stands near its pin.

The worst setup paths start at the DMA request register
(``u_dma_port.u_skid.out_data``, D1) and end at the read scale registers that
a DMA scale write patches and at the write skid buffer's clock gates, which
the DMA ordering wait holds. With the write pins along the whole west edge
the farthest of those gates stands at the south-west corner, about 188 um
from the DMA request register. The merge hold's paths to the skid buffer's
31 clock gates (review finding R3) meet timing on the routed database: the
worst, from ``u_merge_unit.w5_tag[5]`` to ``clock_gate_split_385`` at the
south-west corner, has +33.1 ps at SS (extracted parasitics), while the
worst path to the same gates from any start, the DMA request register, has
-45.0 ps (``skid_gate_enables.txt``).

Own checks
==========

On the final database: floorplan check, utilization (52.5%), SLVT share
(5.8% of 70,517 cells), insertion delay (305.5 ps largest, PASS), reset
simulation, scan flush (16 chains, 11,991 flops), the register file
equivalence (275 points proven) and every bad-input test pass
(``own_checks.txt``).

Left open
=========

- The ECO's repair with new cells on the routed database (above).
- Port-register skew: the DMA response registers at the north-west end of
  the edge sit on a free-register leaf whose buffer and input wire take
  about 82 ps; the 10 buffers that port_clocks.tcl inserts are BUFx4, which
  slews 75 ps on 29 loads at SS, and should be the tree's BUFx12f.
- Clock-pin slew at TT on 248 pins, worst on a four-register gated net; the
  cause is not analysed.
- Hold at FF on the DMA response registers' scan inputs, launched from the
  DMA skid buffer 80 ps earlier in the clock tree.

Sign-off by make
================

The database was then rebuilt by ``make gds`` from the same stages, the ECO
stage copying the router's database (commit bab1e1f), and ``make signoff
NUM_CORES=11`` ran on it (``make_signoff.txt``). Its sign-off checks give
the figures of the first run: routing, drc and lvs pass, slack, clocks,
electrical and rtl stay open with the same figures. The SLVT swap became the
ECO stage's default afterwards (commit 9b7d360); on a copy of the flow
with it (the router's database, the swap applied by ``eco_apply.tcl``, then
fill, final report and GDS) ``signoff --only lvs,slack`` found lvs clean and
setup -47.9 ps on 37 endpoints (``signoff_slvt_eco_lvs_slack.txt``). No full
sign-off run has been made with the swap.
