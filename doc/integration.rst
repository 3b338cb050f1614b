=============================
Pongola-KVC integration notes
=============================

1 Block
=======

``pongola_kvc`` is a flat hard macro on ASAP7 that holds the paged FP8 key-value cache of one attention cluster. The
chip places 64 copies, one beside each cluster. The core clock ``clk`` runs at 1.125 GHz (889 ps) and the APB clock
``apb_clk`` at 100 MHz, asynchronous to it. The die is 272.81 x 192.51 um (52,518 um2), with the short edges west and
east. The supply pins are VDD and VSS on M9. The functions of the ports are given in the Pongola-KVC interface.

A figure in these notes that comes from a layout run names that run. The block's SRAMs have typical-only timing and
power views, and every figure that rests on them is marked as an estimate (section 11).


2 Pins
======

2.1 Edges and layers
--------------------

Each interface has its pins on one edge, facing its neighbour on the chip. The interfaces are listed below.

===========================  =====  =====  ==========  ==========================================================
Interface                    Edge   Pins   Layers      Neighbour
===========================  =====  =====  ==========  ==========================================================
Write (``wr_``)              west   531    M4, M6      projection unit
Read (``rd_``)               east   534    M4, M6      attention cluster
DMA (``dma_``)               north  530    M5, M7      cluster DMA
APB (``apb_``)               north  83     M5, M7      configuration bus
``clk`` and ``rst_n``        north  2      M5          chip clock tree and reset, at the middle of the edge
Scan (``scan_``)             south  33     M5, M7      chip test controller
===========================  =====  =====  ==========  ==========================================================

The block has 1,713 signal pins, 888 inputs and 825 outputs. Every pin is a rectangle that touches the die edge. Pins
on M4 and M5 are 24 nm wide and 84 nm deep, and pins on M6 and M7 are 32 nm wide and 69 nm deep. The pins of one
layer stand at least two tracks apart. The pins of each edge by layer, as the pin placer left them in run r10, are
listed below.

=====  ======  ======  ======  ======  =======
Edge   M4      M5      M6      M7      Total
=====  ======  ======  ======  ======  =======
west   276             255             531
east   351             183             534
north          267             348     615
south          29              4       33
=====  ======  ======  ======  ======  =======

The LEF abstract (section 10) gives the position of every pin.

2.2 Order along the edges
-------------------------

Each interface takes its whole edge, in the order of its data, with the handshakes and tags at the middle. The
stretches of each edge are listed below, measured along the edge from the die's south-west corner. Within a
stretch the pin placer orders the pins.

=====  ==================  ==========================================================================================
Edge   Stretch (um)        Pins
=====  ==================  ==========================================================================================
west   1.00 to 90.26       ``wr_data`` elements 0 to 15, 16 bits each, element 0 at the south end (5.58 um each)
west   90.26 to 102.26     ``wr_valid``, ``wr_ready``, ``wr_seq``, ``wr_token``, ``wr_group``
west   102.26 to 191.51    ``wr_data`` elements 16 to 31 (5.58 um each)
east   1.00 to 90.26       ``rd_rsp_data`` elements 0 to 15, element 0 at the south end (5.58 um each)
east   90.26 to 102.26     ``rd_req_*``, ``rd_rsp_valid``, ``rd_rsp_ready``, ``rd_rsp_error``
east   102.26 to 191.51    ``rd_rsp_data`` elements 16 to 31 (5.58 um each)
north  1.00 to 131.40      DMA elements 0 to 15 from the west, each with its 8 bits of ``dma_req_data`` and of
                           ``dma_rsp_data`` side by side (8.15 um each)
north  131.40 to 141.40    ``clk`` and ``rst_n``
north  141.40 to 175.40    DMA handshakes, ``dma_req_write``, ``dma_req_page``, ``dma_req_beat``, ``dma_rsp_error``,
                           and every APB pin
north  175.40 to 271.81    DMA elements 16 to 31 (6.03 um each)
south  whole edge          ``scan_en``, ``scan_in``, ``scan_out`` (placed between 0.77 and 45.31 um in run r10)
=====  ==================  ==========================================================================================

An element of the write and read data is 16 bits (one BF16 value), and a DMA element is 8 bits (one FP8 value). The
chip's neighbours can therefore bring each element to its own stretch without crossing other elements.


3 Port timing
=============

3.1 Budgets
-----------

The external delays of every port are listed below. Each counts from the mean arrival of the port's clock at the
block's registers, and the minimum external delay is 0 for every port. The written SDC of each mode names one
register near that mean as the reference pin of every port delay (section 10).

=============================  ============  =================  ==================  ===========================
Ports                          Clock         Input delay (max)  Output delay (max)  Modes
=============================  ============  =================  ==================  ===========================
``wr_*``                       ``clk``       355 ps             355 ps              ``func``, ``shift``
``rd_*``                       ``clk``       320 ps             320 ps              ``func``, ``shift``
``dma_*``                      ``clk``       480 ps             480 ps              ``func``, ``shift``
``apb_*``                      ``apb_clk``   5 ns               5 ns                ``func``, ``shift``
scan chains 0 to 14            ``clk``       3 ns               3 ns                ``shift``
scan chain 15                  ``apb_clk``   3 ns               3 ns                ``shift``
``scan_en``                    none          held constant      none                0 in ``func``, 1 in ``shift``
=============================  ============  =================  ==================  ===========================

An input delay of 355 ps means that the chip's side may take 355 ps from the clock edge at the block's mean register
arrival to the block's pin. An output delay of 355 ps is the time that the chip's side needs from the block's pin to
its own capturing register, against the next edge at that mean arrival. The chip's clock tree therefore balances the
block's ``clk`` pin so that the mean register arrival of section 5 lines up with the registers of the attention
cluster and the DMA.

Every input, the clocks included, is budgeted with a BUFx4_ASAP7_75t_L driving it, and every output with 10 fF of
load. The raw resets ``rst_n`` and ``apb_rst_n`` are asynchronous and are bounded inside the block by one core period.
The scan ports are held or false in mode ``func``.

3.2 Port registers
------------------

Every output is driven by a register, and no input reaches an output through logic alone. ``rd_rsp_ready`` and
``dma_rsp_ready`` are used in the same cycle and reach more than one register, within the read and DMA budgets above.
Sign-off holds every register on a port path within 44.5 ps (5% of the core period) of the mean arrival at every
corner, so that the chip can time its side against the mean. The report of section 5 gives the least and largest
arrival at the port registers of each interface.

3.3 Slack at the ports
----------------------

The worst slack of each interface's inputs and outputs within the budgets above is listed below, in mode ``func`` at
SS and FF, for release 1.1. The figures are those of its sign-off run, ``make signoff`` from a clean checkout (run
r25, runs/r25-make-signoff/timing_tables_eco1.txt), with extracted parasitics and 5% derates.

==============  ======  =========  =========  =========  =========
Interface       Side    SS setup   SS hold    FF setup   FF hold
                        (ps)       (ps)       (ps)       (ps)
==============  ======  =========  =========  =========  =========
write           input   +35.6      +52.0      +248.7     +17.7
write           output  +126.2     +326.1     +289.2     +177.2
read request    input   +282.8     +69.2      +401.9     +27.6
read request    output  +400.2     +105.9     +470.9     +54.4
read response   input   +44.2      +63.8      +240.2     +23.9
read response   output  +384.7     +76.9      +460.5     +34.3
DMA request     input   +15.5      +53.4      +130.3     +17.2
DMA request     output  +190.6     +146.6     +284.0     +80.2
DMA response    input   +4.0       +90.1      +121.7     +40.4
DMA response    output  +112.8     +85.6      +235.1     +41.2
APB             input   +4169.7    +52.4      +4540.9    +21.1
APB             output  +4707.1    +129.8     +4840.2    +66.6
==============  ======  =========  =========  =========  =========

The port path with the least setup margin is ``dma_rsp_ready``, with its 480 ps budget, to the enables of the 256-bit
DMA response register (``u_dma_port.dma_rsp_data``): 4.0 ps to spare at SS. The chip sees that margin directly, so
``dma_rsp_ready`` must not arrive later than its budget. The next tightest inputs are the DMA request (15.5 ps) and the
write port (35.6 ps). The block's worst setup path of release 1.1 is inside the DMA port, at +3.6 ps.

Release 1.0's figures, from its sign-off run r17 (runs/r17-release-rebuild/timing_tables.txt), are listed below. There
``dma_rsp_ready`` is the block's worst setup path, at +4.4 ps.

==============  ======  =========  =========  =========  =========
Interface       Side    SS setup   SS hold    FF setup   FF hold
                        (ps)       (ps)       (ps)       (ps)
==============  ======  =========  =========  =========  =========
write           input   +35.8      +51.5      +249.3     +17.5
write           output  +126.2     +326.3     +288.8     +177.2
read request    input   +282.8     +69.1      +402.2     +27.8
read request    output  +400.0     +106.3     +470.4     +54.5
read response   input   +44.9      +63.4      +241.2     +23.9
read response   output  +385.9     +77.5      +461.1     +34.5
DMA request     input   +16.1      +53.1      +131.0     +17.4
DMA request     output  +197.5     +141.6     +287.5     +76.8
DMA response    input   +4.4       +90.8      +123.4     +41.1
DMA response    output  +114.9     +85.4      +236.6     +40.7
APB             input   +4271.5    +54.7      +4599.3    +21.9
APB             output  +4704.0    +124.0     +4839.8    +63.9
==============  ======  =========  =========  =========  =========


4 Clocks
========

The clocks are listed below.

=============  ===============  ===============  ===================================================================
Port           Mode ``func``    Mode ``shift``   Relation
=============  ===============  ===============  ===================================================================
``clk``        889 ps           10 ns            shared with the attention cluster and the DMA, balanced by the chip
                                                 to the block's mean register arrival (section 5)
``apb_clk``    10 ns            10 ns            asynchronous to ``clk``, no phase relation needed
=============  ===============  ===============  ===================================================================

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. The block has no generated, divided or forwarded
clock, and no clock leaves it.

Either clock may be stopped low while its domain is idle. No APB access to a core register is made while ``clk`` is
stopped.

The two domains meet only in the APB handshake and in the reset inputs. Each crossing inside the block is bounded by
one core period and needs nothing from the chip beyond declaring the two clocks asynchronous.

In mode ``shift`` both clocks run at 100 MHz with ``scan_en`` at 1. Chains 0 to 14 shift on ``clk`` and chain 15 on
``apb_clk`` (section 8).


5 Insertion delay
=================

The insertion delay is the clock arrival at the block's sinks, counted from the block's clock pin. The core insertion
delay at SS must be at most 350 ps, to match the attention cluster and the DMA on the same clock. ``make views``
writes the report for the clock owner of the chip from the routed database, at SS (0.63 V, 100 C) for setup and at
FF (0.77 V, 0 C) for hold, without derates and with the routed parasitics. It gives the count and the least, mean and
largest arrival for the following sinks:

* the registers on ``clk``, the SRAM clock pins, and both together,
* the port registers of the write, read and DMA ports and of scan chains 0 to 14,
* the registers on ``apb_clk``, and the port registers of the APB port and of scan chain 15.

The report also checks the largest arrival on ``clk`` against 350 ps. The SRAM clock pins are clocked ahead of the
registers on purpose, so their arrivals lie below those of the registers, and the chip balances against the mean at
the registers.

The report counts from the block's clock pin with a BUFx4_ASAP7_75t_L driving it, as the budgets of section 3 do.
The figures of release 1.1 are listed below. They were measured by the project's report on the ECO's final database
of run r25, with the SPEF of each corner from that run's sign-off of ``pongola_kvc_eco1``
(runs/r25-make-signoff/insertion_delay_ss.rpt and insertion_delay_ff.rpt).

==================================  ======  ========  ========  ========  ========  ========  ========
Sinks                               Count   SS min    SS mean   SS max    FF min    FF mean   FF max
                                            (ps)      (ps)      (ps)      (ps)      (ps)      (ps)
==================================  ======  ========  ========  ========  ========  ========  ========
``clk`` registers                   11,956  212.7     250.3     325.8     146.0     171.2     235.1
SRAM clock pins (estimate)          8       221.8     246.1     258.3     143.4     165.3     176.1
write port registers                1,075   230.2     250.5     265.4     153.3     171.6     187.9
read port registers                 832     212.8     228.8     247.4     146.7     160.5     171.3
DMA port registers                  832     218.9     250.1     275.6     149.7     173.0     192.2
chain ends, scan chains 0 to 14     30      229.3     252.5     274.4     160.6     175.5     192.4
``apb_clk`` registers               87      80.4      84.3      87.2      52.2      55.8      57.9
APB port registers                  72      80.4      84.1      87.2      52.2      55.6      57.9
chain ends, scan chain 15           2       81.7      84.4      87.1      53.4      55.6      57.9
==================================  ======  ========  ========  ========  ========  ========  ========

The ``apb_clk`` registers of release 1.1 are clocked about 6.5 ps later at SS than those of release 1.0, because the
ECO's new wires came beside the ``apb_clk`` port net (doc/design_review.rst, finding E10). A chip that balanced its
APB clock to release 1.0 takes these figures for release 1.1. Release 1.0's figures, measured the same way on the
final database of run r17 with that run's SPEF (runs/r17-release-rebuild/insertion_delay_ss.rpt and
insertion_delay_ff.rpt), are listed below.

==================================  ======  ========  ========  ========  ========  ========  ========
Sinks                               Count   SS min    SS mean   SS max    FF min    FF mean   FF max
                                            (ps)      (ps)      (ps)      (ps)      (ps)      (ps)
==================================  ======  ========  ========  ========  ========  ========  ========
``clk`` registers                   11,922  212.2     249.6     325.1     145.8     170.5     234.4
SRAM clock pins (estimate)          8       221.0     245.3     257.6     142.9     164.7     175.1
write port registers                1,075   229.8     250.1     265.2     152.9     171.3     187.7
read port registers                 832     212.6     228.2     246.8     146.5     160.1     171.2
DMA port registers                  832     217.8     249.1     275.0     149.4     172.1     190.8
chain ends, scan chains 0 to 14     30      229.1     252.1     273.8     160.4     175.1     191.8
``apb_clk`` registers               87      74.1      77.8      80.5      45.6      49.1      51.2
APB port registers                  72      74.1      77.6      80.5      45.6      48.9      51.2
chain ends, scan chain 15           2       75.3      77.9      80.4      46.8      48.9      51.1
==================================  ======  ========  ========  ========  ========  ========  ========

A port register is one that an input reaches, or that drives an output, through any logic. ``scan_en`` reaches
every scan flop and is left out of the scan rows.

The Liberty views carry the latency too (section 10). Each gives the least and largest arrival at the block's sinks
from its clock pin as ``min_clock_tree_path`` and ``max_clock_tree_path``, and every arc of a port includes the
latency of its register. The views leave out the driver, because the chip's own buffer drives the pin. Release
1.1's views, written by ``make views`` after run r25, give 176.9 to 300.5 ps on ``clk`` and 57.7 to 68.6 ps on
``apb_clk`` at SS, and 129.5 to 224.9 ps and 42.6 to 50.7 ps at FF. On release 1.0's database of run r14b the views gave 176.3 to 299.8 ps on ``clk`` and 49.3 to 59.6 ps on
``apb_clk`` at SS, and 128.9 to 224.2 ps and 35.0 to 42.5 ps at FF. A chip tree that times the block by its Liberty views therefore balances against
these figures. The report's figures lie 21 to 36 ps above them at SS and 9 to 17 ps above them at FF, which is the
driver's delay and the effect of its slower edge.


6 Resets
========

6.1 Timing
----------

``rst_n`` resets the core domain and ``apb_rst_n`` the APB domain. Both are active low and may be asserted
asynchronously. Each is synchronized inside the block for assertion and for release alike. A reset must stay low for
at least 5 cycles of its own clock, and that clock must run during the reset. The two resets are independent, and the
chip may assert either alone.

The edges count in the domain's own clock, from A0, the first edge that samples the reset low, and B0, the first edge
that samples it high again. The ports of the domain behave as listed below.

============================================  =====================================================================
Edge                                          At the ports
============================================  =====================================================================
A3                                            last edge with a transfer. A request accepted there is lost, and a
                                              response taken there is delivered
after A3                                      ready and valid outputs of the domain low
after B6                                      ready outputs may rise
B7                                            first transfer, served normally
============================================  =====================================================================

The outputs concerned are ``wr_ready``, ``rd_req_ready``, ``rd_rsp_valid``, ``dma_req_ready`` and ``dma_rsp_valid``
for the core, and ``apb_pready`` for the APB domain. While a valid output is low, the data and error outputs of its
port are undefined. ``scan_out`` shows the last flop of each chain at all times.

6.2 Core reset alone
--------------------

The APB domain keeps running. Every request in flight and every response not yet taken is lost, so the DMA issues
again each request whose response it has not taken. A group accepted less than 220 cycles before A0 may read back
undefined until it is written again, and every older group is kept with its scale. The block table is kept, and the
error flags and counters are cleared. While the core is in reset, every APB access to a core register ends with
``apb_pslverr``, and an access that had already reached the core may have taken effect.

6.3 APB reset alone
-------------------

The core ports go on undisturbed. The APB access in flight is abandoned, and an abandoned write may or may not take
effect. ``apb_pready`` stays low during the reset, so an access that the master keeps up through the reset is served
after the release.

The block table is not reset and powers up undefined, so software writes every block table word before it enables
traffic. The interface, section 9, gives every edge and output.


7 Ordering rules
================

The write, read and DMA ports order their requests by the edge at which each is accepted. The block itself resolves
a read of a group that a write accepted at the same or an earlier edge, so the chip needs no rule for it. The rules
that the chip and its software must respect are listed below.

* A read returns a write of the same group only if it is accepted at the same edge as the write or later. A read
  accepted earlier may return the old or the new group.
* A DMA spill returns every write accepted before the DMA request or at the same edge. To spill a page with its
  latest writes, the DMA issues its request no earlier than the edge that accepts the last of them.
* No write of a page is sent on the write port while a DMA fill of that page is outstanding. A fill is complete when
  the response of its beat has been taken, and a read of a filled page returns the filled content only if it is
  accepted after the last fill response of the page.
* A sequence is quiesced on every port before an APB write changes its block table entries. Requests accepted
  before the write completes may use the old or the new mapping.
* After power-up every block table word is written before any traffic.

Read responses and DMA responses each return in request order, one for each request, so the chip needs no tags.
``rd_rsp_ready`` and ``dma_rsp_ready`` may change in every cycle. The interface, section 8, gives the outcome of every
case in which requests meet.


8 Test
======

The block has full scan with 16 chains. ``scan_in[n]`` feeds chain n and ``scan_out[n]`` ends it. Chains 0 to 14 are
clocked by ``clk`` and chain 15 by ``apb_clk``, so no chain crosses a domain. ``scan_en`` at 1 selects the scan path
of every scan flop and opens every clock gate. In mode ``shift`` both clocks run at 100 MHz, and the scan ports have
3 ns of external delay. The chip holds both resets released during shift and capture, because the flops of the reset
and crossing synchronizers are in no chain.

The chain lengths of release 1.1 are listed below, with the time that a full shift takes at 100 MHz. ECO 1 added
34 scan flops to chains 0 to 14, two or three to each, so that those chains still differ by one flop at most (the
ECO's chain list of run r25, whose scan flush passed through all 16 chains). Release 1.0 has 794 to 795 flops on chains 0 to 14 and 11,991 in all.

================  ============  ==========  ==============  =====================================
Chains            Clock         Flops       Shift time      Ports
================  ============  ==========  ==============  =====================================
0, 1, 10 to 14    ``clk``       796 each    7.96 us         ``scan_in[n]``, ``scan_out[n]``
2 to 9            ``clk``       797 each    7.97 us         ``scan_in[n]``, ``scan_out[n]``
15                ``apb_clk``   77          0.77 us         ``scan_in[15]``, ``scan_out[15]``
================  ============  ==========  ==============  =====================================

The chains hold 12,025 flops in all.

Every scan flop passes its data on inverted, so a value shifted through a chain of n flops leaves it inverted n
times. ``make views`` hands over the chain list with the netlist (for release 1.1 the ECO's list), which gives each
chain's ports, domain, length and flop order for pattern generation.


9 Power and IR drop
===================

9.1 Power
---------

Release 1.1 takes 59.56 mW at TT on its testbench's workload at 1.125 GHz, whose sustained part moved one group per
cycle on both ports at a read phase chosen to avoid the side table (sign-off power check of ``pongola_kvc_eco1`` in run r25; 10.02 mW of it in the clock network,
25.45 mW in the SRAMs). Release 1.0 takes 60.43 mW on its own testbench's workload (run r25's sign-off of
``pongola_kvc``, equal to run r17's; 10.06 mW in the clock network, 25.47 mW in the SRAMs). The two workloads are not
the same stimulus, so the difference is not a saving of the ECO. These are estimates, because the SRAMs' power comes
from their typical-only views. The 64 copies therefore take about 3.9 W. Release 1.2's workload, whose sustained part
is no longer phased (specification, section 14.3), has not yet been through a power check.

9.2 IR drop
-----------

The block's grid has its supply pins on M9 straps, and the chip feeds them from its bump array. The block's analysis
models the bumps as feed points every 50 um along each M9 strap, 52 on each net. A bump pitch other than 50 um, or
feed points that do not lie on the block's M9 straps, changes the block's drop and needs a new analysis.

The static drops of the chip and of the block add, and the chip's budget is 3% of the supply on each rail. The block's
share is its drop from the M9 feed points to every cell and macro. The figures of run r25's sign-off runs are listed
below, at each workload's power and the 0.7 V supply of TT.

=======  ===========  ===============  ===================  =====================================
Rail     Release      Block drop       Share of 3%          Left to the chip, bumps to M9
=======  ===========  ===============  ===================  =====================================
VDD      1.1          11.4 mV (1.63%)  54%                  9.6 mV (1.37%)
VSS      1.1          13.0 mV (1.85%)  62%                  8.0 mV (1.15%)
VDD      1.0          11.5 mV (1.64%)  55%                  9.5 mV (1.36%)
VSS      1.0          13.1 mV (1.87%)  62%                  7.9 mV (1.13%)
=======  ===========  ===============  ===================  =====================================

These drops are estimates, because they rest on the SRAMs' typical-only power. The block draws about 85 mA on each
rail in release 1.1 and 86 mA in release 1.0, so the chip has about 94 mOhm and 92 mOhm for the bump, the package and
its own grid on the worse rail.

The block's figure assumes ideal feed points, so all of the bump and package resistance comes out of the chip's
share, and a chip with 64 copies feeds them all through one package. The block keeps a share of under 2% on each
rail (run r07 had 2.29% on VSS), which leaves the chip more than 1%; a later layout should not raise it.


10 Hand-off views
=================

``make views`` builds the views from the final database into build/views. No view is committed. The files are listed
below.

=============================  ======================================================================================
File                           Contents and use
=============================  ======================================================================================
pongola_kvc.gds                routed and filled layout, merged with the macros' layouts
pongola_kvc.v                  netlist of the final database, with scan flops, clock gates and the clock tree, without
                               fill and tap cells
pongola_kvc.lef                abstract with the outline, every signal pin on its edge and layer, VDD and VSS as their
                               M9 straps, and obstructions over the whole outline on M1 to M8
pongola_kvc_ss.lib             timing model at SS (0.63 V, 100 C), for setup at the chip level
pongola_kvc_ff.lib             timing model at FF (0.77 V, 0 C), for hold at the chip level
pongola_kvc_ss.spef            parasitics of the routed block
pongola_kvc_ff.spef            the same extraction under the FF name, since the kit has one set of extraction rules
pongola_kvc_func.sdc           constraints of mode ``func`` as sign-off reads them
pongola_kvc_shift.sdc          constraints of mode ``shift`` as sign-off reads them
insertion_delay_ss.rpt         insertion delay report at SS (section 5)
insertion_delay_ff.rpt         insertion delay report at FF
pongola_kvc_scan_chains.txt    chain list of the scan stitch (section 8)
=============================  ======================================================================================

The LEF abstract obstructs the whole outline on M1 to M7, where the block routes its signals, and on M8, which
carries its supply straps. Only an opening of two track pitches around each signal pin is left free, so that the chip
can reach every pin along its layer from outside the block and cannot route through it. M9 carries only the supply
pins. In a trial, a small chip was routed on M2 to M7 around the abstract of run r10's clocked database. Its nets
reached pins on all four edges, among them two neighbouring pins 96 nm apart on M4, without a routing violation, and
two nets from edge to edge went around the outline.

Each Liberty view is written in a session that holds only its own corner, from constraints that set no driving cell
and no case analysis. A view written with several corners loaded gets the slow clock to output at every corner and
hides hold misses at the chip level. A driving cell on the clock pin would add its delay to every arc, 34 to 42 ps
at SS on the database of section 5. Every input has a setup and a hold arc against ``clk`` or ``apb_clk``, and every
output a clock to output arc, the scan ports included. ``scan_en`` has arcs against both clocks, and the chip holds
it constant when it times mode ``func``. The twelve reserved bits of ``apb_pwdata`` reach no cell and have no arc.
The arcs are nominal, without derates or uncertainty, which the chip applies itself. The cell's area is the die's,
and the supply pins are left to the LEF, as in the kit's macro views.


11 Estimates
============

The SRAM macros have typical-only views, and the figures in these notes that rest on them are estimates. They are
the following:

* the block's power (section 9.1) and its IR drop (section 9.2), which take the SRAMs' power from those views,
* the arrivals at the SRAM clock pins (section 5), which take the pins' capacitance from the typical view at SS and FF.

No port path passes an SRAM, so the arcs of the Liberty views and the port budgets do not rest on the SRAMs' views.
