==========================================================================
r44: testbench runs of the mended sources at six and eight banks
==========================================================================

Run r44 is the testbench of commit b617c88 on the sources of release 1.2 (``make eco1-sources``) and of the
derivative (``make nb8-sources``), through ``signoff run signoff/pongola_kvc_eco1.toml --only
lock,design,bench,coverage`` and ``signoff run signoff/pongola_kvc_nb8.toml --only lock,design,bench`` and ``--only
lock,design,coverage`` at 4 jobs, and through Verilator builds of the same sources with the project's models for the
runs against the unmended RTL. Then ``signoff run signoff/pongola_kvc_nb8.toml --only
lock,design,bench,coverage,mutants -j 4`` ran on the derivative's mended sources (``signoff_nb8_function.txt``):
every check passed, with 30 of 30 mutants and 20 of 20 control mutants caught. The same checks of release 1.2 are in
run r42. Gate-level simulation was not part of this run.

WRITE_HOLDS during a drain
==========================

The bench run ``+test=drain_holds +seed=11`` builds the case in which a drain for a DMA scale access holds a write in
the input buffer while W1 to W3 are empty: a core reset, six reads accepted at B7 to B12 that each fetch a scale word
from the side table, a DMA scale beat accepted at B7 or B8 that waits and then drains, and writes accepted five or six
edges later. Round 0 uses sequence 41 page 8 on physical page 0, sequence 14 page 2 on physical page 6, the fill of
page 6 beat 130 at B8 and writes at B14 and B15. Rounds 1 to 3 draw pages, slots, beat, fill edge, write count and
timing from the seed. Each round requires WRITE_HOLDS to be at least the number of edges at which ``wr_ready`` was low
on both sides, and reads back the writes, the fill and the read slots.

With the WRITE_HOLDS event of the parent of commit 7f2826b, every round fails at both bank counts, and seeds 1 to 8
fail with 2 to 4 errors each. With commit 7f2826b's event the run passes (``drain_holds.txt``):

::

    [4069217] ERROR edge 4573: drain round 0: WRITE_HOLDS 0 below the 1 edges at which wr_ready stayed low   (unmended)
    [4069217] edge 4573: drain round 0: fill of page 6 beat 130 at B8, 2 writes from B14, last at B15,
              wr_ready low across 1 edges, WRITE_HOLDS 2                                                    (mended)

Sustained run
=============

The workload run's sustained part offers one group per cycle on each port in three windows of 1,024 cycles, with the
DMA beats of the workload beside them. Each read is chosen only to miss the bank of the write offered two edges before
it, and neither stream waits for the other when the design loses a cycle (``workload.txt``).

==========================================  =====================  =====================
Window (writes / reads per cycle)           Six banks              Eight banks
==========================================  =====================  =====================
Other pages, offset changed every 64 reads  0.9922 / 1.0000        0.9951 / 1.0000
Tail page, 9 to 40 groups behind            0.9941 / 0.9980        0.9951 / 1.0000
Other pages, random group order per token   1.0000 / 1.0000        1.0000 / 1.0000
FIGURE write / read groups per cycle        0.9954 / 0.9993        0.9967 / 1.0000
FIGURE read latency cycles                  9                      8
300 writes, reads three groups ahead        302 cycles             301 cycles
==========================================  =====================  =====================

The write port's losses are merge holds in W5: a read scale fetch in R3 ranks first at the side table, so when read
fetches take both cycles in which a write's word could be fetched, the fetch is made from W4 and W5 holds. At six banks
a read in the tail-page window reached latency 9, pushed back one cycle at the side table by the 4-cycle rule. With
the DMA traffic taken out of an earlier draft of the run (seeds 1 to 4, six banks), reads measured 1.0000 and latency
8 every time, and writes 0.9668 to 0.9977, so the rates vary with the seed and the signed-off figure is that of seed 1
alone. These misses are listed in signoff/pending under the goals of both levels.

All twelve runs end BENCH PASS at both levels, in 2.5 s of simulation at six banks and 4.7 s at eight, and coverage
is 921 of 921 lines and 395 of 395 branches at both levels.

Not checked
===========

- The exact latency of each read is not checked inside the sustained windows, since the specification allows a read
  to wait at the side table. Data and the lower bound of the latency are checked.
- The drain test checks that the case was reached over the four rounds together, not in each round. Each round
  reached it at both levels in this run.
- The unmended runs come from the project's own Verilator builds, not from a ``signoff`` run.
