==========================================================================
r17: release 1.0 rebuilt from an empty build, signed off with its own folder
==========================================================================

Run r17 is ``make gds NUM_CORES=8`` in a fresh clone of commit ea2ea9e inside the project's workspace, with build/ a
link to an empty folder, on a new machine (the earlier build folders were lost with the old one). Commit ea2ea9e
changes only the banners of the flow scripts against release 1.0 (897c57a), so the stage inputs differ in comments
alone. It started at 22:07 and ended at 00:18 (2 h 11 min). The stage stamps give synthesis 22:05, floorplan 22:06,
placement 22:18, clock tree 22:28, routing 23:41, ECO 00:11 and GDS 00:18 (the clone was restarted once at 22:07,
after the banners of the placement and clock-tree scripts changed, and kept its synthesis and floorplan).

Detailed routing gave the same counts as run r15 in every iteration, 18974, 1587, 582, 9 and 0, and the timing ECO
613, 55, 54, 2, 2 and 0, so the database is taken as release 1.0's.

``signoff run signoff/pongola_kvc.toml -j 6 --out build/signoff/r17_release`` then ran on it in the same clone, in a
folder of its own (``signoff_run.txt``):

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 31 minutes beside other runs. Its figures are those of run r15: 60.434 mW, 57,391 cells after synthesis,
52,518 um2 and 922,520 um of wire.

Setup and hold by mode and corner
=================================

The table below gives the worst setup and hold slack of each mode and corner of this run
(``timing_tables.txt``, from the run's ``timing/MODE/CORNER/sta.tsv`` by scripts/timing_tables.py).

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +4.4        +21.6
func    TT      +88.0       +13.9
func    FF      +123.4      +5.6
shift   SS      +662.8      +12.3
shift   TT      +734.8      +10.6
shift   FF      +775.1      +5.6
======  ======  ==========  ==========

The five worst setup paths of the worst corner (func, SS) are listed below.

===========  ====================  =========================================================================
Slack (ps)   Class                 Start and end
===========  ====================  =========================================================================
+4.4         input port, register  ``dma_rsp_ready`` to ``u_dma_port.dma_rsp_data[17]``
+5.1         register, register    ``u_dma_port.t3_bank[0]`` to ``u_dma_port.g_entry[3].data_q[19]``
+7.9         register, register    ``u_dma_port.t3_bank[0]`` to ``u_dma_port.g_entry[1].data_q[19]``
+8.2         register, register    ``u_dma_port.t3_bank[0]`` to ``u_dma_port.g_entry[0].data_q[19]``
+8.7         input port, register  ``dma_rsp_ready`` to ``u_dma_port.dma_rsp_data[41]``
===========  ====================  =========================================================================

The worst hold path at FF is a scan input of bank 1's capture registers, +5.6 ps in both modes.

Interfaces
==========

The worst slack of each interface's inputs and outputs in mode func is listed below (``timing_tables.txt``). The
input budgets are 355 ps (write), 320 ps (read), 480 ps (DMA) and 5 ns (APB) of the 889 ps and 10 ns periods.

==============  ======  =========  =========  =========  =========
Interface       Side    SS setup   SS hold    FF setup   FF hold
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

The block's worst setup path starts at ``dma_rsp_ready``. It reaches the enables of the 256-bit DMA response
register with 4.4 ps to spare at SS, so the chip sees that margin directly: ``dma_rsp_ready`` must arrive within its
480 ps budget.

Power, IR drop and insertion delay
==================================

The power check gives 60.43 mW at TT on the sustained workload, 10.06 mW of it in the clock network and 25.47 mW in
the SRAMs (an estimate, from their typical-only views). The static drop is 11.5 mV (1.64%) on VDD and 13.1 mV
(1.87%) on VSS. The insertion-delay reports of scripts/insertion_delay.tcl with this run's SPEF
(``insertion_delay_ss.rpt``, ``insertion_delay_ff.rpt``) give 212.2 to 325.1 ps at the registers on ``clk`` at SS,
mean 249.6 ps, and 145.8 to 234.4 ps at FF, the figures of run r14b.

Pictures
========

``layout_small.png`` shows the routed layout, and ``placement_small.png`` the placed cells without routing, fillers
or taps, with the eight macros outlined and the pins at the edges (scripts/layout_picture.tcl).

DRC of the whole die
====================

The drc check of this run judged 112 of the die's 560 windows of 10 um: 0 judged markers and 45,738 markers in the
16 rules that stock blocks break too. The drc check alone then ran on the same database under seeds 1 to 9, each in a
folder of its own, three at a time (``drc_seeds.txt``, written by scripts/drc_windows.py, which maps each window's clip
to the die's grid of 28 x 20 windows). Every seed passed with no judged marker, but the ten runs together covered only
367 of the 560 windows, and 193 were never drawn: 130 of them hold no cell (over the macros), 12 hold under 122
cells, and 51 are cell windows, mostly along the south and north edges. The check draws mostly windows with many
cells, so seeds 7 to 9 added only 6 or 7 new windows each, and covering the rest this way would take far more seeds.
The whole die is therefore not checked. The seeds ran from 01:25 to 03:22, 26 to 55 minutes each beside other
runs.
