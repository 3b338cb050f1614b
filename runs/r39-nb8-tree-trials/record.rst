=====================================================
r39: more clock tree trials on the derivative (N1)
=====================================================

Three more trees on copies of the placement of run r33, made as in run r34: the stage's own steps up to the
register-leaf step (``port_clocks.tcl``) without the timing repair, each in a folder of its own outside the
repository, at 3 or 4 threads, beside the sign-off run of run r38. Every figure is the project's insertion delay
report (``scripts/insertion_delay.tcl``) at SS with placement parasitics, before routing, against the first tree of
run r34. ``insertion_delay_dist40_root12.rpt`` is the report of the best one.

Results
=======

The cause named in run r34 is long tree wires: 46.8 ps on the clock port's net from the north pin to the root, and
41.6 ps on one branch net that carries the center column's clock east into column B and back. The tree builder's
``-distance_between_buffers`` (um) makes it buffer its long segments, and a BUFx12f SLVT at the clock pin drives the
port's net (the trial script of run r34).

=====================================================================  ========  =========  =========  ==========
Tree                                                                   Min (ps)  Mean (ps)  Max (ps)   Max change
=====================================================================  ========  =========  =========  ==========
first tree (run r34): six-bank settings, 315 + 95 tree buffers         244.8     280.1      309.3
-distance_between_buffers 40, 323 + 95 tree buffers                    240.7     279.1      303.3      -6.0
the same with the BUFx12f SLVT at the clock pin                        239.9     273.9      298.1      -11.2
-distance_between_buffers 25, 341 + 105 tree buffers                   292.7     312.4      359.3      +50.0
=====================================================================  ========  =========  =========  ==========

A distance of 40 um and the pin buffer together gain 11.2 ps on the latest register, against the 15 ps of finding
N1; at 25 um the tree's extra levels cost more than its shorter wires gain. The register-leaf step moved the same four
late leaves in each trial.

What this decides
=================

N1's 15 ps is not reached by the tree builder's own settings: 11.2 ps is the best of seven trials (runs r34 and r39).
The routed first tree reads 303.2 ps (run r37), 46.8 ps inside the limit, so the limit does not need the faster tree
now; the 40 um distance and the pin buffer are the candidates for the derivative's own tree settings
(``nb8/flow/cts.mk``) in its closure work, where the remaining gain must come from the topology named in run r34.
No tree of this run was routed.
