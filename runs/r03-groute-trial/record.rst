=====================================================
r03: global-route trial and placement after RTL fixes
=====================================================

Two things were measured. Global routing was tried on the clocked database
of r02, before repair, to judge routability. The block was also placed
again at commit e1600ff, which keeps the ports out of clock-gate enables and
decodes DMA beats ahead of the skid buffer.

Routability
===========

The stock global route (adjustments 0.50, 0.35 and 0.20) had not cleared its
overflow after 15 extra iterations and 35 minutes, so it was stopped. One
pass without congestion iterations gives the table in ``congestion.txt``.

=============================  ==============  ==============
Adjustments M2 / M3 / M4-M7    0.50/0.35/0.20  0.30/0.20/0.10
=============================  ==============  ==============
Overflow, total                16,968          5,802
Overflow on M4                 13,259          3,959
Overflow on M6                 2,712           995
Usage of M7                    6.2%            3.4%
=============================  ==============  ==============

Usage is low overall (20 to 24%). The overflow sits on the horizontal layers
in the 14 um spine, worst at its west mouth where the write pipeline's buses
enter (x = 60 to 80 um), at the center column and at the east end by column
B. The macros block M1 to M4, so only the spine and M6 carry horizontal
wires across the bank rows. ``rudy.png`` shows the placement-based estimate
on the same database, hottest where channel A and the center column meet
the spine.

The next run widens the spine to 20 um (core 272.97 x 188.19 um, aspect
1.45, 51% at the start) and keeps the lower adjustments (commit 7a15d70).

Placement at e1600ff
====================

With the port readies out of the gate enables and the DMA decode moved in
front of the skid buffer, placement meets the clock at SS with ideal clocks:
WNS +25.2 ps, TNS 0, against -10.7 ps in r01. The worst merge-loop path has
+32.8 ps (``worst_paths_place.txt``). This placement still had the 14 um
spine and was not taken further.
