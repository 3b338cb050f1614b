===============================================
r02: clock tree on the placed block of run r01
===============================================

Commits ede255e and 4046554, ``make do-cts`` on the placed database of r01,
with scratch sessions of ``clock_tree_synthesis`` on the same database to
read the tree before repair. Each figure below is at SS with placement
parasitics and propagated clocks, before timing repair unless stated.

Cause
=====

The tree builder takes every clock gate for a macro sink. It clustered the
111 gates over up to 168 um and drove each cluster from one buffer, so the
leaf nets reached 130 fF and a single wire took 230 ps. Register clocks then
arrived from 300 to 650 ps (mean 425 ps) and the gates from 150 to 400 ps.
The port budgets count from the mean register arrival, so every enable that
a gate samples early lost up to 400 ps. The worst path ran from ``wr_valid``
into the write skid buffer's gate at -402 ps, and 1,418 endpoints failed.
Setup repair made no progress on them in 420 iterations.

Fix
===

The table below compares the tree settings that were tried on one placed
database.

============================================  ========  ==========  =========  ==========
Tree                                          Mean      Spread      Gates      WNS / fails
============================================  ========  ==========  =========  ==========
Stock (gates clustered over 168 um)           425 ps    300-650 ps  150-400    -402 / 1,418
Gates clustered over 20 um, registers 30 um   399 ps    300-500 ps  150-400    -239 / 183
Same, with -no_insertion_delay                352 ps    150-450 ps  150-250    -176 / 544
Clustered over 20 um, gates split to 32 regs  391 ps    350-450 ps  200-350    -315 / 628
============================================  ========  ==========  =========  ==========

The split gates (``flow/scripts/clock_gate_split.tcl``, 42 gates cloned into
368 more) give the tightest register spread and bring each gate's clock to
within about 140 ps of its registers. Their enable nets were not yet
buffered before repair, which explains the worse WNS in the last row. After
setup repair the worst slack reached -135 ps and stopped there on
``rd_rsp_ready`` into the read response's gates.

The SRAM clock pins first went to the ungated leaf nearest each macro. That
leaf sat a branch away in time from the gated channel registers, and hold at
the bank inputs read -91 ps without converging. ``sram_clocks.tcl`` now
hangs each SRAM on the ungated net whose clock is closest to 25 ps before
the mean clock of the registers that drive the macro, for example bank 0 at
382.6 ps against 408.5 ps.

Open
====

Port readies and valids still drove clock-gate enables, and the DMA bank
decode fed the write hold through 730 ps of logic. Both were changed in the
RTL after this run (commit 1531d94). The insertion delay of about 400 ps at
SS is over the 350 ps target. This run was stopped during setup repair, so
no routed result exists for it.
