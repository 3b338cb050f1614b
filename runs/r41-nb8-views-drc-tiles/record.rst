==============================================================
r41: the derivative's views and its DRC on every window
==============================================================

Both ran on the signed-off database and GDS of run r38, after its sign-off run, side by side.

Views
=====

``make views RELEASE=nb8 NUM_CORES=2`` (9 min 44 s) found every stage of the derivative's flow with its inputs
unchanged ("inputs unchanged" from synthesis to gds), so the views are those of run r38's layout. It wrote into
build/nb8/views the GDS, the LEF (1,713 signal pins, VDD and VSS as 14 M9 straps each), Liberty at SS and FF, each
corner in a session of its own, the netlist, the SPEF and the func and shift SDC. ``views_log.txt`` holds the script's
summary lines. The clock tree paths in the Liberty views are 195.0 to 276.3 ps at SS and 137.6 to 201.8 ps at FF for
``clk``. The insertion delay check on the views' own SPEF reads 303.2 ps at SS (``insertion_delay_ss.rpt``) and
212.8 ps at FF, against 350 ps. The views are build results and are not committed.

DRC on every window
===================

``make drc-tiles RELEASE=nb8 DRC_JOBS=12`` (69 min 30 s, beside the views and, for its first ten minutes, the end of
run r38's sign-off run) clipped all 651 windows of 10 um of the GDS and ran the platform's deck on each
(``drc_tiles_report.txt``). Every window's run finished. Of 254,592 markers inside their windows none is of a rule
that the sign-off judges; all lie in the 17 rules that the sign-off run of run r38 names as broken by stock blocks
(its drc/violations.txt):

::

    PASS: 651 windows, no marker of a judged rule

This is the project's stand-in for the windows that the sign-off check does not draw (131 of 651 in run r38), as the
'tool:' row drc-windows records; it is not the sign-off's check. The rules left unjudged were read from that one
sign-off run only.
