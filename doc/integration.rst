=============================
Pongola-KVC integration notes
=============================

1 Block
=======

``pongola_kvc`` is a flat hard macro on ASAP7 that holds the paged FP8 key-value cache of one attention cluster. The
chip places 64 copies, one beside each cluster. The core clock runs at 1.125 GHz (889 ps) and the APB clock at
100 MHz, asynchronous to it. At the default of six banks the core outline is 272.97 x 188.19 um (die 277.29 x
192.51 um), with the short edges west and east. The outline is fixed from the synthesized area at RTL freeze. The functions of the ports are given in the Pongola-KVC
interface, and the structure in the Pongola-KVC specification.

Every figure in these notes that comes from a run is planned until the run has been made. Figures that rest on the
typical-only SRAM views are estimates.


2 Pins and edges
================

Each interface has its pins on one edge, facing its neighbour on the chip. The interfaces are listed below.

===========================  =========  =====  ==========  ==========================================================
Interface                    Edge       Pins   Layers      Neighbour
===========================  =========  =====  ==========  ==========================================================
Write (``wr_``)              west       531    M4, M6      projection unit
Read (``rd_``)               east       534    M4, M6      attention cluster
DMA (``dma_``)               north      530    M5, M7      cluster DMA
APB (``apb_``)               north      83     M5, M7      configuration bus
``clk`` and ``rst_n``        north      2      M5, M7      chip clock tree and reset, at the middle of the edge
Scan (``scan_``)             south      33     M5, M7      chip test controller
===========================  =========  =====  ==========  ==========================================================

The block has 1,713 signal pins. Signals use M1 to M7 inside the block. The supply pins are on M9.

Every output is driven by a register, and no input reaches an output through logic alone. ``rd_rsp_ready`` and
``dma_rsp_ready`` drive the load enable of their response register and the read pointer of their buffer in the same
cycle, and they are timed within the read and DMA budgets of section 5.


3 Clocks
========

The clocks are listed below.

=============  ===============  ===============  ==================================================================
Port           Mode ``func``    Mode ``shift``   Notes
=============  ===============  ===============  ==================================================================
``clk``        889 ps           10 ns            shared with the attention cluster and the DMA, insertion at most
                                                 350 ps at SS (section 7)
``apb_clk``    10 ns            10 ns            asynchronous to ``clk``, no phase relation needed
=============  ===============  ===============  ==================================================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. The block has no generated, divided or forwarded
clock, and no clock leaves it. Mode ``func`` holds ``scan_en`` at 0, and mode ``shift`` holds it at 1 with both clocks
at 10 ns.

The two domains meet only in the APB handshake and in the reset inputs. Each crossing inside the block is bounded by
one core period, set as a maximum delay that ignores clock latency, and has no hold check. The chip needs no
constraint between the two clocks beyond declaring them asynchronous.


4 Resets
========

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active low and may be driven
asynchronously. Each is synchronized inside the block for assertion and for release alike. A reset must stay low for
at least 5 cycles of its own clock, and that clock must run during the reset. The two resets are independent. The chip
may assert either alone, and neither needs the other to be released first.

Each port's ready and valid outputs go low three edges after the first edge that samples its reset low. After the
release they can rise no earlier than the sixth edge after the first edge that samples the reset high. The interface,
section 9, gives the edges and the state that a reset of one domain keeps.

The block table is held in an SRAM, which no reset clears. After power-up, software writes every block table word
before it enables traffic.


5 Port timing
=============

The external delays and the electrical conditions at the ports are listed below. Delays count from the mean clock
arrival at the block's registers, so the block's insertion delay is not part of them. The minimum external delay is
0 for every port.

=============================  ==================  ==================  =============================================
Ports                          Input delay (max)   Output delay (max)  Modes
=============================  ==================  ==================  =============================================
``wr_*``                       355 ps              355 ps              ``func``, ``shift``
``rd_*``                       320 ps              320 ps              ``func``, ``shift``
``dma_*``                      480 ps              480 ps              ``func``, ``shift``
``apb_*``                      5 ns                5 ns                ``func``, ``shift``
``scan_*``                     3 ns                3 ns                ``shift``
=============================  ==================  ==================  =============================================

Every input, the clocks included, is driven by a BUFx4_ASAP7_75t_L, and every output drives 10 fF. The scan ports are
false paths in mode ``func``, where ``scan_en`` is held at 0.

The time left inside the block for each interface is derived in the specification, section 13.3. The tightest is the
DMA port, with 382 ps. The registers on port paths are held within the sign-off skew limit of the mean arrival, so
that the chip can time its side against the mean.


6 Hand-off views
================

The views are built by the project's Makefile from the routed database. They are listed below.

============================  ===================================================================================
View                          Contents and use
============================  ===================================================================================
GDS                           routed layout, merged with the macros' layouts
LEF                           abstract with the outline, pins on M4 to M7, supply pins on M9, and obstructions
                              over the area that the block routes
Liberty at SS                 timing model at 0.63 V and 100 C, for setup at the chip level
Liberty at FF                 timing model at the fast corner, for hold at the chip level
Netlist                       routed Verilog netlist with scan flops, clock gates and the clock tree
SPEF                          parasitics of the routed block, for flat timing at the chip level
SDC                           one file for each mode, ``func`` and ``shift``
============================  ===================================================================================

Each Liberty view is written in a session that holds only its own corner, from an SDC without a driving cell on the
ports. A view written with several corners loaded gets the slow clock to output at every corner and hides hold misses
at the chip level. A driving cell on the clock port would add its delay, about 25 ps, to every arc.

The Liberty views of the block rest on the typical-only views of its SRAMs. Each arc that passes a macro is therefore
an estimate.


7 Insertion delay
=================

The core clock enters at the middle of the north edge, runs down a trunk in the center column and branches along the
spine between the bank rows. The longest route is about 350 um. The insertion delay at SS must be at most 350 ps,
which matches the attention cluster and the DMA on the same clock. The estimate is about 300 ps.

The report for the top-level clock owner is written by the project's script ``scripts/insertion_delay.tcl`` from the
routed database, with parasitics extracted from the routing, at SS (0.63 V, 100 C) without derates. It gives the count
and the least, mean and largest clock arrival from the ``clk`` port, separately for the registers and for the SRAM
clock pins, and checks the largest against 350 ps. The SRAM clock pins are clocked one buffer level early on purpose
(specification, section 12.2), so their arrivals lie below those of the registers. The chip tree balances the block's
``clk`` pin to the mean arrival at the registers. The report is planned to be kept with the run records, and its
figures are planned to be entered here once the block has been routed.


8 Power and IR drop
===================

The power of one block is estimated below. The macro figure is the Liberty power at 1.125 GHz, and the logic figure is
an estimate at TT.

=======================  ===============  ==========================================================
Part                     Power            Basis
=======================  ===============  ==========================================================
Ten SRAM macros          31.6 mW          3.16 mW each by their Liberty views
Logic                    40 to 60 mW      estimate at TT for 50,000 cells
Block                    72 to 92 mW      1.2 to 1.55 W/mm2 over about 59,200 um2
=======================  ===============  ==========================================================

The 64 copies therefore take about 4.6 to 5.9 W. The measured figure is planned from the sign-off power run with the
activity of the sustained workload.

The block's grid has M1 and M2 rails, M5 and M6 straps and wide M8 and M9 straps, and its supply pins are the M9
straps. The chip feeds them from its bump array, which the block's analysis models as feed points every 50 um along
each M9 strap.

IR drops of the chip and of the block add, so the limit is shared between the levels. The block's share is 3% of the
supply on each rail, counted from the M9 feed points to every cell and macro. The chip's own drop, from the bumps and
package to those feed points, comes on top and must fit the share that remains of the chip's limit. A bump pitch
other than 50 um, or feed points that do not lie on the block's M9 straps, changes the block's drop and needs a new
analysis. The measured block drop is planned to be entered here from the sign-off run.


9 Test
======

The block has 16 scan chains, with ``scan_in[n]`` and ``scan_out[n]`` for chain n. Chains 0 to 14 are clocked by
``clk`` and chain 15 by ``apb_clk``. In mode ``shift`` both clocks run at 10 ns with ``scan_en`` at 1. The flops of
the reset and clock-crossing synchronizers are not scanned, and the chip holds both resets released during shift and
capture. Each chain inverts its data at every flop. The stitch step writes a chain list, with each chain's ports,
domain, length and flop order, and it is planned to be handed over with the netlist for pattern generation. The
interface, section 10, gives the chain assignment.
