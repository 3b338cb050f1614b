=================================================
r36: CI with the derivative, from a fresh clone
=================================================

``make ci`` in a fresh clone of commit 1ecef5b with build/ a link to an empty folder, from 01:56 UTC, beside the
derivative's fill and final report (11 minutes, 8 threads), its sign-off run (``-j 8``, run r35) and the layout
pictures of run r35 for most of its time. ``ci_parts.txt`` is the tail of its log.

Results
=======

All 13 parts passed in 1,911 s, against the 20-minute aim (1,200 s). Before the derivative joined it, the nine parts
took 886 s on a machine without other work (run r31). The parts are listed below.

=========================  ======  =======================================================================
Part                       Secs    Work
=========================  ======  =======================================================================
signoff-nb8                720     ``--only lock,design,bench`` on ``pongola_kvc_nb8``, beside its flow
nb8-place                  1,086   the derivative through placement at 8 threads
nb8-early                  132     ``signoff run --early`` on the derivative's placement
nb8-floorplan-check        12      the floorplan check of the derivative
place                      1,097   the six-bank block through placement at 6 threads
ci-place, ci-early         169     constraint, macro and supply checks and ``--early`` on the six-bank block
floorplan-check            9
layout-checks-test         51
signoff-function           909     ``--only lock,design,bench,coverage,mutants`` on ``pongola_kvc``
signoff-eco1               953     ``--only lock,design,bench`` on ``pongola_kvc_eco1``
counter-saturation (test)  48
=========================  ======  =======================================================================

The longest chain is the RTL checks of the six-bank levels and the counter bench, which run one after another,
about 1,910 s; the derivative's chain (its placement, then ``--early`` and its floorplan check) took about 1,230 s
and the six-bank layout chain about 1,330 s. Both placements equal those of run r33 (sha1
c61fa5ab... for the derivative, f0afa5b8... for the six-bank block), so the thread counts of CI give the same
databases.

CI misses the aim by about 12 minutes in this run, on a loaded machine. The derivative's bench alone took 720 s here
and 751 to 967 s in the runs of the configuration work, most of it in compiling the bench. Running the six-bank
levels' RTL checks side by side rather than in turn, and the derivative's bench on a quiet machine, are the next
steps; a run on an idle machine was not made.
