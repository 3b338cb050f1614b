==========================================================================
r45: merge holds of the sustained run, a trial fetch from W1 (not adopted)
==========================================================================

Run r45 is the testbench of the sources of release 1.2 and of the derivative before and after a trial change of the
ECO 1 patch, made in a separate work tree and kept here as ``merge_fetch_trial.diff`` (the change of eco/rtl.patch
and of the merge-pipeline model, against commit c36b61b). It is not part of the build, and release 1.2 and the
derivative carry eco/rtl.patch without it (``make eco1-sources``, ``make nb8-sources``). Each was run through ``signoff run
signoff/pongola_kvc_eco1.toml --only bench`` and ``signoff run signoff/pongola_kvc_nb8.toml --only bench`` at 2 jobs
(``workload.txt``). The workload run was also repeated at seeds 1 to 12 in Verilator builds of the same sources with a
bound monitor of the merge unit (``seeds.txt``). ``signoff run signoff/pongola_kvc_eco1.toml --only coverage -j 4``
passed on the changed six-bank sources with no point left uncovered (912 s). Mutants, the derivative's coverage and
gate-level simulation were not run, and no synthesis or timing run was made of the change.

Cause
=====

Every merge hold of the sustained windows is the first write of a side-table word whose fetch was issued from W4. The
word of such a write could be fetched in W2, by the early fetch at the lowest rank and only with a page from a
register, and in W3. The read scale fetch in R3 ranks first. The lines below follow one write from its W2 cycle to its
hold in W5 (six banks, seed 1, cycles of the monitor). In the first case two reads that move to a new token pair fetch
its key and value words in consecutive cycles. In the second a free write-back of WB takes the W2 cycle. In the third
(eight banks) the write is the first after a translation miss, so it has no early fetch at all.

::

    5808  read fetch 1e  W2 word 58 early fetch not granted
    5809  read fetch 1f  W3 word 58 fetch lost
    5810                 W4 word 58 fetch granted
    5811                 W5 word 58 merge hold, PF issued

    7353                 W2 word 52 early fetch not granted, WB write-back granted
    7354  read fetch 50  W3 word 52 fetch lost
    7355                 W4 word 52 fetch granted
    7356  read fetch 51  W5 word 52 merge hold

    7995                 W2 word 40 page on the block table output, no early fetch
    7996  read fetch 7e  W3 word 40 fetch lost
    7997                 W4 word 40 fetch granted
    7998                 W5 word 40 merge hold

At six banks a hold also moves the write stream by one cycle against the reads, whose banks were chosen against the
writes as offered, and the bank holds that follow cost more than the merge hold itself.

Change
======

The trial gives the first write of a word three cycles for its fetch (against the specification, section 7.3). W1 fetches its
word when its page is in the translation or next-page register, and it may replace PF in the cycle in which W5 merges
PF's word while W2 to W4 hold only that word. The early fetch of W2 and W1 goes ahead of the write-backs that are not
forced. After a translation miss, W2's word is formed from the block table output and fetched in a free cycle only. No
register is added, and the merge hold still comes from register state.

Results
=======

The bench figures at seed 1 are listed below (``workload.txt``).

================================  ======================  ======================  ======================  ======================
Window                            Six banks before        Six banks after         Eight banks before      Eight banks after
================================  ======================  ======================  ======================  ======================
other pages at every offset       0.9922 / 1.0000         0.9961 / 1.0000         0.9951 / 1.0000         0.9990 / 1.0000
tail page behind the appends      0.9941 / 0.9980         0.9980 / 0.9980         0.9951 / 1.0000         1.0000 / 1.0000
random group order                1.0000 / 1.0000         0.9443 / 1.0000         1.0000 / 1.0000         1.0000 / 1.0000
all three, latency                0.9954 / 0.9993, 9      0.9795 / 0.9993, 9      0.9967 / 1.0000, 8      0.9997 / 1.0000, 8
================================  ======================  ======================  ======================  ======================

Over seeds 1 to 12 (``seeds.txt``) the merge holds of a run fall from 4.6 to 2.3 at six banks and from 5.5 to 2.0 at
eight banks, and the mean write rate rises from 0.9939 to 0.9959 and from 0.9971 to 0.9990. Three seeds reach 1.0 at
eight banks and none at six banks. At seed 1 the six-bank figure falls, because its one remaining hold in the
random-order window comes at the window's start, where reads fetch four words in consecutive cycles, and the moved
write stream then meets the reads at their banks for the rest of the window.

Merge-pipeline model
====================

The model was changed with the trial, and every merge-pipeline run of murphi/murphi.mk was repeated alone on
two or four threads (``murphi.txt``). Every run gave its expected result,  The runs without W2 keep their state counts exactly, since the new parts act only
through W2 and W1. ``merge_early_delay`` grows from 1,799,888 to 1,944,164 states and is the slowest run at 249 s on
two threads. With the W2-to-W4 condition of the release of PF switched off, the three-word run still finds no
delayed fetch (1,944,800 states, 252 s), because the case needs four words. The port-message model is unchanged and
was not run again.

Remaining holds
===============

The holds that remain take every fetch cycle of a write: reads that move to a new token pair fetch in three or four
consecutive cycles, a write after a translation miss has only W2 and W3, and a dirty WB that reads and the fetch keep
from its write-back holds the eviction. The rate of one group per cycle is not met, and a mend that removes these holds
needs more storage in the merge unit than arbitration alone.

Not adopted
===========

The trial is not part of release 1.2 or the derivative. It does not meet the rate at either bank count, the
six-bank bench figure at the bench's own seed falls from 0.9954 to 0.9795, and it adds two timing paths that no
synthesis or timing run has measured: the block table output through W2's word and its compares to the side-table
channel and PF, and the early grant through the write-back and eviction enables. The condition that releases PF
for W1 has no model run that fails without it, since its case needs four words. The mutants, the derivative's
coverage and gate-level simulation were not run on it. The sustained run's misses stay as listed in signoff/pending
(runs r42, r44), and a mend needs more storage in the merge unit, as the remaining holds above show.
