======================================================================
r47: make drc-tiles on release 1.2 and on the mended derivative
======================================================================

Run r47 runs the project's stand-in for the drc check's undrawn windows, ``make drc-tiles``, on the GDS of release
1.2 (run r42) and on the derivative's GDS of run r46, and three more draws of the sign-off drc check on release 1.2.

Release 1.2
===========

``make drc-tiles DRC_JOBS=6`` ran from 08:53 to 10:40 UTC beside the derivative's GDS stage and sign-off run (run
r46). The deck finished on all 560 windows. Its first judgement failed (``drc_tiles_release_1.2_first.txt``):

::

    markers inside their window: 218577, of judged rules 49
    rule LIG.LISD.S.7                       48  JUDGED
    rule M1.S.4-5                            1  JUDGED
    FAIL: 49 markers of judged rules

The judgement takes a rule as unjudged only when a sign-off run's ``drc/violations.txt`` shows it, and for release
1.2 only run r42's draw of 112 windows was read. That draw did not reach windows c16_r13 and c16_r14, which hold the
48 LIG.LISD.S.7 markers, nor c26_r13, which holds the M1.S.4-5 marker. Release 1.1's GDS had the same markers in the
same counts (runs/r29-drc-tiles/drc_tiles_release_1.1.txt), where sign-off draws under other seeds had shown both
rules. On release 1.2's final database the LIG.LISD.S.7 markers lie at the six TIELOx1 cells
``u_block_table.u_block_table.u_macro_20`` to ``_25`` (x 158.5 to 160.4 um, y 134.7 to 140.1 um), each with a
FILLERxp5_ASAP7_75t_L at its left edge.

The drc check alone then ran under seeds 1 to 6 (``signoff run signoff/pongola_kvc_eco1.toml --only drc --seed N
-j 2 --out build/signoff/drc_eco1_seedN``). Once each run had written its clips, seeds 1, 5 and 6 were stopped,
because their draws held none of the three windows. Seed 3 drew all three, and seeds 2 and 4 drew c16_r14 and c26_r13.
Each of seeds 2, 3 and 4 ended ``PASS  drc  3 of 3 items passed`` in 53 to 58 minutes, and its notes count the
LIG.LISD.S.7 and M1.S.4-5 markers of those windows among the markers of rules that stock blocks break too, which the
check does not judge (seed 3: 48 and 1). The sign-off check's own verdict on those windows is therefore a pass.

``make drc-tiles-judge``, a new target, runs the judgement alone on the deck's reports of the earlier run. With the
three seeds' violations read as well, it passed (``drc_tiles_release_1.2.txt``): 218,577 markers inside their
windows, 0 of judged rules. Before the seeds were read, the same target failed with exit status 2 on the same 49
markers. ``drc_seeds.txt`` (scripts/drc_windows.py) gives the sign-off draws' coverage of release 1.2: 284 of the
560 windows after run r42's draw and seeds 2 to 4, all clean. The sign-off check still judges no more than a fifth
of the windows a run, so the 'tool:' row drc-windows stands.

Derivative
==========

``make drc-tiles RELEASE=nb8 DRC_JOBS=8`` ran on the derivative's GDS of run r46 from 10:56 to 12:36 UTC, beside the
release 1.2 seeds for its first hour. The deck finished on all 651 windows. Its first judgement failed in the same
way (``drc_tiles_nb8_first.txt``): 52 markers of judged rules, 48 LIG.LISD.S.7 in windows c16_r14 and c16_r15 and
one M1.S.4-5 in each of c03_r05, c03_r15, c29_r07 and c29_r16, because run r46's draw of 131 windows showed neither
rule. The LIG.LISD.S.7 markers lie at the same six TIELOx1 cells of the block table macro,
``u_block_table.u_block_table.u_macro_20`` to ``_25`` (x 160.3 to 161.6 um, y 149.0 to 154.4 um). The derivative's
earlier layout had the same two rules among its unjudged ones (run r41).

The drc check alone ran under seeds 1 to 3 (``signoff run signoff/pongola_kvc_nb8.toml --only drc --seed N -j 4
--out build/signoff/drc_nb8_seedN``). Seed 1 was stopped after its clips, since seeds 2 and 3 together drew five of the
six windows and both rules: seed 2 the four M1.S.4-5 windows, and seed 3 window c16_r14, one of the two LIG.LISD.S.7
windows. Neither drew c16_r15. The judgement takes a rule, not a window, as unjudged, so its 24 markers there rest on
the sign-off's verdict on the same tie cells in c16_r14. The Makefile's ``RELEASE=nb8`` judgement now
reads these folders too. Seeds 2 and 3 ended ``PASS  drc  3 of 3 items passed`` in 37.6 and 38.3 minutes; seed 2's
notes count its four M1.S.4-5 markers, and seed 3's its 24 LIG.LISD.S.7 markers, among the rules that stock blocks
break too.

With them read, ``make drc-tiles-judge RELEASE=nb8`` passed (``drc_tiles_nb8.txt``): 253,640 markers inside their windows, 0 of judged rules. ``drc_seeds_nb8.txt``
gives the sign-off draws' coverage of the derivative: 279 of the 651 windows after run r46's draw and seeds 2 and 3, all clean.
