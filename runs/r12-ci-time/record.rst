==========================================
r12: where CI's time goes up to placement
==========================================

CI took 2,019 s against its aim of 20 minutes, 1,835 s of it in placement
(fresh clone of commit d498de0). Timestamped logs of a clean build to
placement at NUM_CORES=4 in a separate clone of commit afa2f36 (run 1,
1,550 s) show where the time goes. The figures are in seconds.

=====================  =====  =====  ==============  ====================
Step                   Total  Load   Metric reports  Algorithm and rest
=====================  =====  =====  ==============  ====================
1_1 and 1_2 yosys      199    --     0               199 (ABC 129)
1_synth                21     20     0               1
2_1_floorplan          79     15     44              19
2_2, 2_3, 2_4          54     50     0               4
3_1_place_gp_skip_io   58     15     0               43
3_2_place_iop          14     14     0               0
3_3_place_gp           735    15     79              640
3_4_place_resized      171    13     118             41
3_5_place_dp           198    12     131             54
=====================  =====  =====  ==============  ====================

The flow's metric reports (``report_metrics``) take 373 s, and CI reads
none of them. Global placement itself takes 624 s: 347 s in its 30
routability iterations and 219 s in its two timing-driven repair passes,
mostly on one thread, so the 8-thread layout run spent 1,702 CPU-seconds in
3_3 against about 1,150 at 4 threads without finishing sooner. Reading the
libraries costs about 14 s in each of ten sessions.

CI now places with ``SKIP_REPORT_METRICS=1`` (Makefile, ``CI_PLACE_ARGS``).
The same clean build then took 1,244 s (run 2), and the place stage alone
went from 1,316 s to 961 s (runs 3 and 4), with the machine more heavily
loaded during the later runs (load 12 to 16 against 6 to 7).

==================  ============  ===========  ============  ===========
Step                Run 1 before  Run 2 after  Run 3 before  Run 4 after
==================  ============  ===========  ============  ===========
2_1_floorplan       78.5          30.8         --            --
3_3_place_gp        734.9         770.7        822.5         755.8
3_4_place_resized   171.3         53.3         189.7         54.3
3_5_place_dp        197.9         77.3         217.1         74.5
make total          1,550         1,244        1,316         961
==================  ============  ===========  ============  ===========

Every database from synthesis to ``3_place.odb`` has the same sha1 with and
without the setting (``3_place.odb`` 5517262d in all four runs), and so do
``3_place.sdc``, the scan chain order and the pin placement. A DEF and a
sorted list of all 67,112 instances and 1,739 pin shapes are identical; the
same comparison finds 60,479 moved cells between ``3_4_place_resized`` and
``3_place``, so it tells databases apart. The 4-thread databases equal
those of the 8-thread layout run r10.

The remaining time is in the placement and synthesis algorithms, which
cannot be cut without changing the block, so CI is expected to stay above
20 minutes, at about 1,650 s. That figure is an estimate: CI itself at 9
threads and its checks after placement were not run with the change.
