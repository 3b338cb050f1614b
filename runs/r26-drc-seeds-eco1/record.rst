===============================================
r26: drc of release 1.1 under twelve more seeds
===============================================

Run r26 is the drc check alone on release 1.1's database of run r25, under seeds 1 to 12, each in a folder of its
own (``signoff run signoff/pongola_kvc_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc_eco1_seedN``, -j 2
for seeds 9 to 12), four at a time, in r25's build after its ``make signoff`` had ended (14:14 to 16:02 UTC; 15 to 17
minutes a seed at -j 3, 26 to 27 minutes at -j 2 beside a CI run). The drc check
of r25's sign-off run of ``pongola_kvc_eco1`` drew 112 of the die's 560 windows of 10 um, as each seed does.

``drc_seeds.txt`` is written by scripts/drc_windows.py from r25's sign-off folder and the twelve seed folders (linked
as seed1 to seed12, the names that the script reads seeds from). ``window_cells.txt`` gives the logic cells (CORE
cells, without fillers, decaps, taps and macros) in each window of release 1.1's database
(scripts/drc_window_cells.tcl).

Result
======

Every seed ended ``PASS  drc  3 of 3 items passed``, with no judged marker. Together with r25's draw they covered 383
of the 560 windows; seeds 1 to 12 added 80, 57, 33, 29, 21, 16, 7, 8, 6, 6, 4 and 4 new windows. 177 windows were never
drawn:

* 141 hold no logic cell. They lie over the SRAM macros, in the rows of the two bank rows (none in rows 9 and 10, the
  spine between them). The die has 179 such windows, and the draws took only 38 of them.
* 29 hold 1 to 121 logic cells: 20 in the four southmost rows, 5 in the two northmost, 4 beside the macros.
* 7 hold 122 or more (c03 r02, c04 r02, c25 r02, c09 r06, c27 r16, c08 r17, c24 r19).

Release 1.0's database gave nearly the same coverage under seeds 1 to 9 in run r17 (367 windows,
runs/r17-release-rebuild/drc_seeds.txt): the draw follows the seed and the cells, and the last seeds add four to eight
windows each.

What is not checked
===================

The whole die of release 1.1 is not checked by the drc check. The windows over the macros, which hold the macros'
edges and the routing across them, are almost never drawn, and more seeds would add few windows. The 383 windows drawn are
clean; the other 177 were not judged.
