=================================================
r34: clock tree trials on the derivative's placement
=================================================

The clock tree stage of the derivative (``make nb8-cts NUM_CORES=8``, 21 min 32 s) ran on the placement of run r33
with the six-bank tree settings and steps (``flow/cts.mk``, ``flow/hooks/pre_cts.tcl`` and ``post_cts.tcl``), since
``nb8/flow/cts.mk`` sets nothing of its own. Its tree before the repair (``4_1_cts_tree.odb``) is the first tree.
Trials then rebuilt the tree on copies of the same placement, each in a folder of its own outside the repository,
with the stage's own steps up to the register-leaf step (``port_clocks.tcl``) and without the timing repair, at 2
threads. Every figure below is the project's insertion delay report (``scripts/insertion_delay.tcl``) at SS with
placement parasitics, before routing. ``insertion_delay_first_tree.rpt`` is the report of the first tree.

Results
=======

The trials are listed below against the limit of 350 ps. The aim (design review, finding N1) is a tree at least 15 ps
faster than the first tree on its longest routes.

=====================================================================  ========  =========  =========  ==========
Tree                                                                   Min (ps)  Mean (ps)  Max (ps)   Max change
=====================================================================  ========  =========  =========  ==========
first tree: six-bank settings (BUFx12f SLVT, gates in fours over 20    244.8     280.1      309.3
um, registers over 30 um, double spacing, no obstruction handling)
clock gates clustered in eights over 30 um                             248.2     283.7      306.0      -3.3
BUFx16f and BUFx24 SLVT tree buffers, BUFx24 root                      281.8     320.3      354.8      +45.5
both of the above                                                      283.6     321.5      345.5      +36.2
a BUFx12f SLVT at the clock pin driving the roots (after the tree)     239.6     274.9      304.1      -5.2
the same, with every leaf more than 10 ps after the mean fed from      stopped
nearer the root (in place of 25 ps)
=====================================================================  ========  =========  =========  ==========

The six-bank tree at the same step read 222.5 to 285.0 ps, mean 262.4 ps (run r09), and its routed figure came out
about 40 ps above the placement figure (325.2 ps in run r13). On the same terms the first tree of the derivative
would read about 350 ps routed, at the limit, as finding N1 foresaw.

Cause
=====

``latest_clock_path.txt`` is the clock path of the latest register, a read scale register gated in the center
column. Its 292 ps (no derate) are 46.8 ps on the clock port's net, which the constraints' BUFx4 driver takes from
the north pin about 100 um down to the root, six tree buffers of 18 to 28 ps, 41.6 ps of wire on the net of
``clkbuf_5_16_0_clk``, the leaf buffer and 29.7 ps in the clock gate. That branch buffer stands at the west edge of
channel B (205.8, 57.2 um), where the tree put its branch point over bank 4, while its ten leaves lie in the center
column 40 to 54 um west of it, from y = 9 to 66 um. The tree thus carries the center column's clock east into
column B and back.

Larger buffers slowed every level more than they sped the wires. The buffer at the pin gained 5.2 ps on every sink.
Feeding late leaves from nearer the root with a 10 ps threshold moved 44 leaves in 25 minutes, several of them by
only 2 ps and most onto one tree net, and was stopped: the step judges each move with a full timing update and was
not written for hundreds of moves.

Next
====

None of the trials reached the 15 ps of N1, so the first full pass (run r35) keeps the first tree and N1 stays open.
The trials point at the topology: a branch for the center column taken from the trunk, which runs down that column,
rather than from column B, and the buffer at the clock pin. Both are for the derivative's own clock step in its
closure work.
