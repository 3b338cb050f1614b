=================================================
r06: hold repair with the delay cells freed
=================================================

A trial on the clocked database of r04 (commit 8b4ad43), in a session of
its own: ``repair_timing -hold`` with a 15 ps margin and a 40% buffer
limit, after ``unset_dont_use`` on the HB delay cells, which the platform's
``*xp*`` pattern in DONT_USE_CELLS otherwise bars.

Result
======

The table below compares this trial with the flow's own hold repair in r04,
which had only buffers to work with.

================================  ==================  ====================
Figure                            r04, buffers only   r06, HB cells freed
================================  ==================  ====================
Endpoints failing at the start    10,784              10,841
Worst hold slack at the end       -47.2 ps            -12.2 ps
Hold TNS at the end               -20,756 ps          -28 ps
Area added                        3.7%                2.2% at 5,000
                                                      iterations, then 3.6%
Outcome                           buffer limit        stalled on one
                                  (RSZ-0060)          scan input
================================  ==================  ====================

By iteration 5,000 only one endpoint was left failing, the scan input of
``u_dma_port.t1_bank[0]`` at -12.2 ps. The repair then went on inserting
and removing cells without gain and was stopped after 9,900 iterations
(``hold_repair.txt``). Setup after the repair was not read.

Next
====

The delay cells go into the flow (DONT_USE_CELLS without the HB cells, and
the post-tree repair with hold), with the input ports' hold fixed at the
skid buffers and the last scan input mended by hand if it remains.
