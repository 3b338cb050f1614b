=====================================================================
r14b: r14's ECO with each delay cell beside its pin
=====================================================================

Run r14b is run r14 (runs/r14-eco-closure/record.rst) with commit da367d9,
which places each of the ECO's delay cells at its pin instead of its
instance's origin. It ran in a copy of r14's build folder, so that the
stage hashes left synthesis to routing as r13 built them and only the ECO,
fill, final report and GDS ran again (``make gds NUM_CORES=8``, 91 minutes,
of which about 15 minutes the ECO's routing stood stopped to leave memory
to r14's sign-off run). Then ``signoff run signoff/pongola_kvc.toml -j 8``
(without ``--record``: runs/signoff.csv holds r14's figures, which the
record check compares against), the own checks and ``make views`` ran on the
final database beside each other. ``make signoff`` was not run as one
command for this run.

ECO
===

The ECO session gave the same lists as r14's, line for line
(``eco_log.txt``): 188 SLVT swaps, 32 resizes, 22 clock buffers on 145
registers, 9 drive buffers and 32 delay cells, with setup at -3.2 ps on one
endpoint and 32 hold endpoints listed on its OpenRCX parasitics. Only the
delay cells' places differ. The detailed routing converged to 0 violations
in six iterations as in r14, at up to 34.8 GB: 613 violations after
iteration 0, then 55, 54, 2, 2 and 0 (``eco_drt_iterations.txt``; iteration
0's time includes the 15-minute stop). The flow's final report reads
+5.12 ps of setup on its own parasitics.

Sign-off
========

``signoff run signoff/pongola_kvc.toml -j 8`` on this database ended
SIGNOFF PASS: 28 checks passed, and lock, frozen, antenna, rebuilt, levels
and faults were not applicable to that run (it ran in a clone outside the
project's workspace, where the lock is not reachable, and without
``--release``). Among the 28 are electrical (13 of 13 views), slack (36 of
36), record (19 of 19), drc, lvs, rtl and clocks. The project's own checks
passed 9 of 9. ``make views`` built every view in 8.2 minutes
(``views_summary.txt``, ``views_insertion_delay_ss.rpt``,
``views_insertion_delay_ff.rpt``).

The machine that held this run's build folder was replaced before its
sign-off log and report were copied here, so the per-corner figures of this
sign-off run are not in this record; only the verdict lines above, which
were read off the log during the run, are. The figures of the block stand
in the record of the clean ``make signoff`` run that follows (r15), which
rebuilds every stage from an empty build folder at the same design and flow
inputs.

The electrical row leaves signoff/pending with this run: the two delay
cells of r14 that missed their slew and load limits now sit beside their
SRAM pins, and the electrical check passes in every view.
