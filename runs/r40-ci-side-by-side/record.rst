==================================================================
r40: CI with the six-bank RTL checks side by side, fresh clone
==================================================================

``.ci/run`` (``make ci``) with an empty HOME in a fresh clone of commit 2f7f32d, build/ a link to an empty folder,
from 07:40 UTC. The machine was not idle: the sign-off run of run r38 (``-j 13``) ran beside it the whole time, and
for its first two minutes one clock tree trial of run r39 (3 threads). ``ci_parts.txt`` is the tail of its log.

Change
======

``ci-function`` now runs ``signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants`` and
``--only lock,design,bench`` on ``pongola_kvc_eco1`` side by side, each into its own log, where run r36 ran them one
after the other (909 + 953 s).

Results
=======

All 13 parts passed in 1,800 s (run r36: 1,911 s, also on a loaded machine). The six-bank RTL checks now end after
1,258 s and the counter bench after 1,317 s, where that chain took about 1,910 s in run r36. The longest chain is now
the layout: the two placements took 1,608 and 1,610 s beside the sign-off run (1,086 and 1,097 s in run r36), then
``ci-place``, ``--early`` and the floorplan checks.

=========================  ======  ======
Part                       r36     r40
=========================  ======  ======
signoff-function           909     1,258
signoff-eco1               953     933
signoff-nb8                720     957
place                      1,097   1,608
nb8-place                  1,086   1,610
ci-place                   169     191
ci-early, nb8-early        124     124, 128
=========================  ======  ======

CI still misses the 20-minute aim by 10 minutes on this loaded machine; its time on an idle machine was not
measured. The placements, which CI cannot shorten without changing the thread counts that make them repeat
exactly, now set the time.
