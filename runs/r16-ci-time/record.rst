=====================================================================
r16: CI timed at 9 threads with the placement metric reports left out
=====================================================================

Run r16 is ``.ci/run`` in a fresh clone at commit 6706df1, with an empty
HOME and an empty build folder, timed from the shell (``ci_parts.txt`` holds
the lines that CI printed). It ran beside run r15 (``make signoff`` at 8
threads, in detailed routing for most of the time), so the machine had 17
threads asked of 15 cores.

CI passed its 6 parts in 762 s, against the 20-minute aim and against the
estimate of about 1,650 s in run r12's record:

====================  ======  =======
Part                  Result  Seconds
====================  ======  =======
signoff-function      PASS    422
place                 PASS    670
floorplan-check       PASS    6
layout-checks-test    PASS    32
ci-early              PASS    76
ci-place              PASS    91
total (wall)          PASS    762
====================  ======  =======

signoff-function runs beside place, so the wall time is place plus the
checks after it. The routability- and timing-driven global placement took
334 s at 9 threads (its step 5:54 in all), against 735 to 823 s at 4 threads
in run r12. The difference from run r12 comes from the thread count of CI's
layout (9 here; r12 timed the stages at 4) and from this machine, which is
not the one that r12 ran on; the two are not separated here. CI's settings
and what it checks are those of commit afa2f36 (run r12).
