=============================================================
r11: workload throughput at every seed, stale-scale sequence
=============================================================

Bench of commit 13bbcab on the frozen RTL (36f44a1). The sustained workload
run (``+test=workload``) measured 1.0 group a cycle on both ports only at
seed 1. Each lost cycle at the other seeds was traced in the bench, and
every one came from a conflict that the workload generator itself created,
which the interface (section 4.2) and the specification (section 7.3)
exclude from the throughput promise.

Cause
=====

The generator chose each read by a cost estimate cycle by cycle. Its
choices met the writes in three ways, and the counts add up exactly to each
seed's shortfall:

=============================  ==============================================  ==========================
Kind                           Case                                            Seeds and edges
=============================  ==============================================  ==========================
merge hold (side table)        no early W2 fetch (page wrap lookup, or a DMA   2 (4404, 4965), 3 (3806),
                               scale access or read fetch in that cycle),      5 (3806, 4319), 10 (5856)
                               then a read's scale fetch took the W3 fetch
W1 lookup lost (block table)   a read changed page in the write's W1 lookup    2 (3802), 8 (5338),
                               cycle at the page wrap                          10 (4826)
bank                           after a W1 stall the write was one cycle later  2 (3808), 10 (4830)
                               than the generator assumed
=============================  ==============================================  ==========================

The lock-step cause named in the review (read and write streams at an even
group offset meet on one bank, lose a cycle and settle at an odd offset) was
not the cause here, since the reads were not in lock-step. It does hold for
lock-step streams: with the new generator at seed 1, leads of 0 and 8 groups
lose one bank cycle and then run clean, leads of 2, 10 and 14 lose one bank
cycle and one merge hold, leads of 7 and 15 lose one cycle to a merge hold at
the start, and leads of 1, 3, 4, 5, 6, 9, 11, 12 and 13 are clean.

Fix
===

The reads now run in token order, one per cycle, in lock-step with the
writes, 1 or 9 groups ahead depending on the seed. No design change was
needed: a conflict-free workload loses no cycle.

=====  ============================  ==============================
Seed   Before: writes, reads, run    After: writes, reads, run
=====  ============================  ==============================
1      2,560  2,560  pass            2,560  2,560  pass
2      2,556  2,560  fail            2,560  2,560  pass
3      2,559  2,560  fail            2,560  2,560  pass
4      2,560  2,560  pass            2,560  2,560  pass
5      2,558  2,560  fail            2,560  2,560  pass
6      2,560  2,560  pass            2,560  2,560  pass
7      2,560  2,560  pass            2,560  2,560  pass
8      2,559  2,560  fail            2,560  2,560  pass
9      2,560  2,560  pass            2,560  2,560  pass
10     2,557  2,560  fail            2,560  2,560  pass
=====  ============================  ==============================

Writes and reads are counted over the 2,560-cycle window of the run. The ten
seeds also pass at 7 and 8 banks (parameter changed in a copy of the RTL).
Sign-off's bench runs seed 1 only.

Stale scale forwarded from R5
=============================

The contention run gained the exact sequence of review finding R1
(``overtaken_scale_fetch``). It checks that the three writes and two reads
are accepted at the planned edges and that the reads answer after 8 and 9
cycles, which places read C in R3 while read A's written fetch is in R5. C
returns w1's data with w1's scale on the design. On a copy of the RTL in
which the R5 forward is not disqualified (``~r5_stale`` removed from
``r3_take_r5`` in ``kvc_read_scale.sv``) the run fails at C: lane 0 expected
60c0, got 3e40, w1's data with the old scale.

Sign-off checks
===============

``signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants -j 4``
on this bench: lock, design, bench (14 of 14 items), coverage (5 of 5) and
mutants (2 of 2) pass; write and read 1.0 groups a cycle, read latency 8.
