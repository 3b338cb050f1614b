=========================================================
r29: the platform's DRC deck on every window of the die
=========================================================

The drc check of signoff judges 112 of the die's 560 windows of 10 um a run (a fifth), and ``--seed`` draws others.
Release 1.1's database was drawn by r25's sign-off run and seeds 1 to 12 in run r26; run r29 added seeds 13 to 15
(``signoff run signoff/pongola_kvc_eco1.toml --only drc --seed N -j 3 --out build/signoff/drc_eco1_seedN``, three
at a time in r25's build, 17 to 18 minutes each). Each ended ``PASS  drc  3 of 3 items passed`` with no judged
marker. The sixteen draws reached 394 of the 560 windows; seeds 13, 14 and 15 added 3, 6 and 2
(``drc_seeds_1_to_15.txt``, scripts/drc_windows.py). At that rate the 166 windows left, most of them over the macros,
would take hundreds of seeds, so the whole die cannot be judged through the draw in practice. signoff/pending holds
this as a 'tool:' row under the project's own key ``drc-windows``.

The stand-in is ``make drc-tiles`` (scripts/drc_tiles.py): the flow's platform deck,
platforms/asap7/drc/asap7.lydrc as it lies, on a clip of each of the 560 windows of the final GDS.

* A clip holds the window with a 1 um margin, every cell instance that touches it whole, the top cell's wires and
  the supply grid's via arrays cut at the margin, and the tap cells up to 31 um out, since ACTIVE.LUP.1 asks for a tap
  within 30 um of each device. Without those taps the clips of windows between two tap columns gave latch-up
  markers. The clip is flattened: the deck runs in deep mode, which reports a marker inside a cell once and in the
  cell's own coordinates.
* Markers outside their window are dropped. Markers of rules that the sign-off runs leave unjudged are counted: the
  rules named in the drc/violations.txt of r25's sign-off run and of seeds 1 to 15 (17 rules). A marker of any other
  rule fails the check.
* The deck writes LIG.LISD.S.7 under its name and description joined (line 255 of the deck gives two strings with no
  comma), and M1.S.2 under a blank name; the script takes the rule from the text before " : ".

Results
=======

Release 1.1 (r25's GDS, build/eco1/pongola_kvc/6_final.gds), ``make drc-tiles`` with DRC_JOBS = 13, 19:06 to 19:39
UTC: clips in 5 minutes, the deck in 24 (30 s a window on average), the judgement after. All 560 windows finished;
218,464 markers inside their windows, all in unjudged rules; **no marker of a judged rule** (``drc_tiles_release_1.1.txt``).

Release 1.0 (r25's GDS of release 1.0, build/pongola_kvc/6_final.gds), ``make drc-tiles RELEASE=1.0``, 19:39 to
20:08 UTC, with the unjudged rules read from r25's sign-off run of ``pongola_kvc`` and from release 1.1's runs above
(the same deck and the same rules; r17's seeds of release 1.0 were on an earlier machine): all 560 windows finished;
217,289 markers inside their windows, all in unjudged rules; **no marker of a judged rule**
(``drc_tiles_release_1.0.txt``).

``make drc-tiles-test`` puts a 10 nm wide M2 bar (M2.W.1 asks for 18 nm) in window c05 r05, over a macro, and runs
the check on that window alone: it fails on ``judged marker c05_r05 M2.W.1``, as it must
(``drc_tiles_test_narrow_m2.txt``).

Before this, the flow's own whole-die DRC (the same deck on the whole GDS, as the flow's ``drc`` target runs it) was
started on release 1.1's GDS. It ran on one core, reached the latch-up rule (line 186 of 557) after about an hour
at 15 GB, and was stopped; it is not a target.

What is not covered
===================

* The stand-in is not the sign-off check. It runs the platform's deck on the GDS's own layers, and its clips are the
  project's; the rules that it leaves unjudged are taken from what the sign-off runs named, so a rule that they leave
  unjudged but never showed in their draws would fail here.
* A marker that lies on the line between two windows is counted in each.
* The macros are black boxes with no layout in the GDS, as in the sign-off check.
