======================================
r05: function checks at the last bench
======================================

``signoff run signoff/pongola_kvc.toml --only lock,design,bench,coverage,mutants``
at commit ed231e4 (RTL of 36f44a1, bench of 314813f), three threads.

The table below gives the result of each group.

==========  ======  =================================================
Group       Result  Figures
==========  ======  =================================================
lock        PASS    2 of 2 items
design      PASS    14 of 14 items
bench       PASS    10 runs; write and read 1.0 groups per cycle,
                    read latency 8 cycles
coverage    PASS    lines 100%, branches 99.7% (two exclusions)
mutants     PASS    100% of the draw, 95% of control mutants
==========  ======  =================================================

The one control mutant that survives is ``need_w3`` in the merge unit held
at 1, a repeated W3 fetch of a word the prefetch register already holds.
It costs one side-table cycle that no port shows exactly, and still needs a
cycle-exact test. Gate-level simulation was not run. The report excerpt is
in ``signoff_function.txt``.
