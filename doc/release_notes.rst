=========================
Pongola-KVC release notes
=========================

1 Releases
==========

``pongola_kvc`` is the paged FP8 key-value cache of one attention cluster, a flat hard macro on ASAP7 at 1.125 GHz.
Every release holds six data banks of 256 x 256 bits, a 256 x 64 side table for the scales and a 256 x 32 block
table, eight SRAM macros in all. Each release is signed off as a level of its own, and the releases are listed below.
Release 1.2 replaces release 1.1 at the level ``pongola_kvc_eco1``.

=======  ====================  =======  =============================  =============================================
Release  Level                 Commit   Sign-off run                   Change
=======  ====================  =======  =============================  =============================================
1.0      ``pongola_kvc``       897c57a  r15, rebuilt by r17 and r25    the frozen RTL of commit 36f44a1 built to GDS
1.1      ``pongola_kvc_eco1``  3a77385  r25, at e8df500                ECO 1, the READ_HOLDS counter and ID version 2
1.2      ``pongola_kvc_eco1``  9efb9de  r42                            ECO 1 with WRITE_HOLDS counting a write held
                                                                       in the input buffer by a drain
=======  ====================  =======  =============================  =============================================

A figure in these notes names the run that made it. Each run has a record in runs/ and a line in runs/runs.csv. The
SRAMs have typical-only timing and power views, so slack on paths through them, power and IR drop are estimates. The
eight-bank derivative ``pongola_kvc_nb8`` is not part of any release.


2 Release 1.0
=============

2.1 RTL freeze
--------------

The RTL is frozen at commit 36f44a1, and rtl/ has not changed since. Synthesis of the frozen RTL gave 56,986 cells and
25,166.5 um2 with the macros up to run r10. From run r13 on, with the register file's counter array mapped word by
word, it gives 57,391 cells and 25,241.2 um2, of which 7,355.5 um2 are cells and 17,811 um2 the eight macros. After
the scan swap the design takes 26,786 um2, which is a core of 50,540 um2 at 53% utilization. The height is set at
188.19 um by the two bank rows, the 20 um spine that global routing needs and the row grid. The core is therefore
268.49 x 188.19 um and the die 272.81 x 192.51 um (52,518 um2), starting at 52.5% (specification, sections 12.1 and
13.5).

No RTL change was made at the freeze. The review of the architecture changes (design review, section 7) and the
throughput analysis of run r11 found no fault in the RTL, and ``dma_req_ready``, which missed its output budget in run
r07, is driven by a register and meets the budget from run r10 on. A later change of the RTL needs a reason from a
report, a review or a failing test, and is listed in these notes with that reason.

2.2 Flow
--------

Synthesis maps the register file's counter array word by word (flow/hooks/synth_canonicalize.tcl), so that its
registers keep their RTL names and the rtl check can pair them. With the array widened to two 64-bit words, as
synthesis otherwise does, the check found 65 registers differing and 32 without a partner (run r10).

The timing ECO stage (``make eco``, flow/scripts/eco.tcl) works on the routed database, with parasitics extracted in a
session of its own. It makes the following changes:

* LVT cells on the failing setup paths are swapped to SLVT.
* The driver of each net with a pin over 90% of the slew limit or over its load limit is resized, or a scan flop or
  a largest-size driver gets a buffer that takes its loads.
* A clock buffer is put in front of the registers of each clock net under 5 ps of setup slack. Six masters are tried
  in the session against bounds on hold, launch, lateness and clock slew.
* The hold endpoints under 10 ps are listed for a delay cell.

flow/scripts/eco_apply.tcl replays the lists on the router's database in a session of its own. It legalizes the new
and resized cells with every other instance locked and routes their nets again. ``ECO_SKEW=0``, ``ECO_RESIZE=0`` and
``ECO_HOLD=0`` leave a part out, and ``ECO_SLVT=0`` copies the database unchanged. In run r14 the stage swapped 188
cells, resized 32, inserted 22 clock buffers (145 registers), 9 drive buffers and 32 delay cells, and routed them to 0
violations. ``ECO_REPAIR=1`` runs the resizer's repair on the routed database instead, which does not work on this
block (runs/r10-closure/record.rst).

2.3 Sign-off
------------

Release 1.0 is made at commit 897c57a. Its sign-off run is run r15, ``make signoff`` from an empty build folder in a
fresh clone of that commit, which took 2 h 34 min. It ended SIGNOFF PASS with 29 checks passed, and the project's own
checks passed 9 of 9. ``signoff run signoff/pongola_kvc.toml --release`` on r15's database also ended SIGNOFF PASS
with 29 checks (runs/r15-make-signoff/record.rst, signoff_release_run.txt). The views are those that ``make views``
builds from r15's final database, in 3 min 23 s there. No view is committed.

Later commits add ECO 1, records and documents, and leave release 1.0's build unchanged. Run r17 rebuilt it from an
empty build folder on a new machine in 2 h 11 min, with the routing counts of r15, and its sign-off run, in a folder of
its own, ended SIGNOFF PASS with 29 checks (runs/r17-release-rebuild/record.rst). That record gives the setup and hold
slack of each mode and corner, the five worst paths, the slack at each interface and the placed cells with the macros
outlined. Run r25 built release 1.0 again on its way to release 1.1, with the routing counts and slack tables of r17,
and signed off ``pongola_kvc`` with SIGNOFF PASS, 29 checks, and the own checks 9 of 9 (runs/r25-make-signoff).

2.4 Figures
-----------

The targets of the specification are listed below with release 1.0's measured figures. The sign-off rows name run
r15, ``make signoff`` at commit 897c57a, where its log gives the figure. Rows that name r13 or r14 give stage figures
of runs with the same design and flow inputs, which r15 did not copy into its record, and rows that name r17 give
figures of its rebuild.

=====================================  ======================  ===========================================  ============
Target                                 Limit                   Measured                                     Run, commit
=====================================  ======================  ===========================================  ============
Cells, nearest 50,000 (NUM_BANKS 6)    about 50,000            57,391 after synthesis                       r13, 472211b
Die area at RTL freeze                 <= 52,600 um2           52,518 um2 (272.81 x 192.51 um)              r13, 472211b
Starting utilization                   53%                     52.5% (floorplan), 53% after placement       r13, 472211b
Outline                                about 1.5:1             268.49 x 188.19 um core, 1.43:1              r13, 472211b
Placed setup WNS at SS, ideal clocks   >= -45 ps               -105.0 ps, TNS -6.36 ns                      r13, 472211b
Global routing overflow                0                       0 after 20 extra iterations (16 min)         r13, 8303e40
Detailed routing violations            0                       0 after 5 iterations (100 min, 8 threads)    r13, 8303e40
Routing, DRC, LVS at sign-off          clean                   clean, no deck class beyond a stock block's  r15, 897c57a
Setup at sign-off, worst of all        >= 0                    +4.4 ps (func SS/TT/FF +4.4/+88.0/+123.4)    r17, ea2ea9e
Hold at sign-off, worst of all         >= 0                    +5.6 ps (func SS/TT/FF +21.6/+13.9/+5.6)     r17, ea2ea9e
Core insertion delay at SS, routed     <= 350 ps               325.1 ps largest (own check)                 r15, 897c57a
Port registers from the mean arrival   <= 44.5 ps              35.2 ps                                      r14, 3434365
Clock-pin slew at TT                   <= 60 ps                41.6 ps                                      r14, 3434365
Slew and load, every mode and corner   within Liberty and SDC  clean (electrical passes, 13 of 13 views)    r15, 897c57a
SLVT share                             <= 25% of cells         6.0% of 73,944 cells (own check)             r14, 3434365
Static IR drop per rail                <= 3%                   1.87% (13.1 mV) at 60.44 mW (TT)             r14, 3434365
Write throughput, sustained            1 group per cycle       1.0 at each of seeds 1 to 10                 r11, 13bbcab
Read throughput, sustained             1 group per cycle       1.0 at each of seeds 1 to 10                 r11, 13bbcab
Read latency                           <= 8 cycles             8                                            r14, 3434365
Scan chains                            16, full scan           16 chains, final netlist (own scan flush)    r14, 3434365
Coverage over all runs                 90% lines and branches  100% lines, 100% branches                    r14, 3434365
Mutants caught                         26 of 30, 14 of 20      100%, control mutants 100%                   r14, 3434365
=====================================  ======================  ===========================================  ============

Run r15 gives 60.43 mW on the workload, and run r29 ran the platform's DRC deck on a clip of every one of the 560
windows of r25's release 1.0 GDS (``make drc-tiles RELEASE=1.0``) and found no marker of a rule that the sign-off
runs judge (runs/r29-drc-tiles/record.rst).

2.5 Open in the flow
--------------------

The released flow scripts keep the following weaknesses, which no check fails on:

* The register-leaf step of flow/scripts/port_clocks.tcl accepts any move that brings a leaf nearer the mean, and
  judges it on placement parasitics, so the DMA response registers come out of it early (run r13). The timing ECO's
  clock buffers take the setup that this costs. The step itself is unchanged, so that r13's stages stand.
* Setup after placement with ideal clocks is -105.0 ps at SS against the -45 ps aimed for at that stage (run r13).
  The clock tree, the repair on the global routes and the timing ECO close it on the routed block.
* The timing ECO's detailed routing goes over the whole block, 59.6 minutes at 8 threads in run r14.


3 Release 1.1
=============

3.1 Change
----------

ECO 1 adds READ_HOLDS at 0x418, the count of ``clk`` cycles in which a read request in R1 was held, and raises the ID
version to 2 (specification, section 12.6, and design review, section 8). It is a functional ECO on release 1.0's
routed database. rtl/, tb/ and the flow scripts stay as released, and the change is eco/rtl.patch and eco/tb.patch.
The sign-off level is ``pongola_kvc_eco1`` (signoff/pongola_kvc_eco1.toml), with release 1.0's limits, a frozen table
from release 1.0's final database and the ECO's own goals. The layout has no spare cells, so the ECO adds cells on the
sites of fillers and decaps beside their logic, and no released cell moves.

3.2 Build
---------

``make eco1`` builds the layout in the steps listed below. Each step runs again when the hash of its inputs changes.

=====================  ==========================================================================================
Target                 Step
=====================  ==========================================================================================
``eco1-sources``       eco/rtl.patch and eco/tb.patch applied to copies of rtl/ and tb/ under build/eco1
``eco1-synth``         the patched RTL synthesized as the release was synthesized
``eco1-patch``         the netlist patch derived by eco/eco1_patch.py
``eco1-layout``        the released database changed and routed by eco/eco1_layout.tcl
``eco1-swap``          the master swaps of eco/eco1_swaps.txt on the routed database (from release 1.2)
``eco1``               the flow's final report and GDS on the ECO's database
``eco1-checks``        the project's own checks on the ECO's database with its chain list
=====================  ==========================================================================================

eco/eco1_frozen.py writes signoff/pongola_kvc_eco1_frozen.toml, the frozen table of the sign-off, from the ECO's change
list (build/eco1/flow/reports/asap7/pongola_kvc/base/eco1_changes.txt). ``make views`` builds the views of the level's
current release from the ECO's database.

3.3 Layouts and sign-off
------------------------

Five layouts of the ECO were made and judged on release 1.0's database as run r17 rebuilt it (runs r19 to r23), each
fixing what the one before had failed. Run r22 lost 5.7 ps of setup on ``dma_rsp_ready``, because a net rerouted onto
the next track beside its port net added 2.7 fF. From run r23 on, the ECO's detailed route keeps the tracks beside
every input port net free (eco/eco1_keepout.tcl, design review finding E9), and r23 ended SIGNOFF PASS on
``pongola_kvc_eco1``.

Release 1.1 is made from the inputs of commit 3a77385. Its sign-off run is run r25, ``make signoff NUM_CORES=8`` from
an empty build folder in a fresh clone at commit e8df500, which differs from 3a77385 only in a run record and a report
script that ``make signoff`` does not read. The run rebuilt release 1.0 from the frozen RTL to GDS, made ECO 1 on its
final database, and signed off both levels in 3 h 02 min at 8 threads, with a largest resident set of 36.65 GB in the
ECO's detailed route (runs/r25-make-signoff/record.rst). Its verdicts follow.

::

    SIGNOFF PASS pongola_kvc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pongola_kvc_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's own checks passed 9 of 9 on release 1.0's database and 6 of 6 on release 1.1's.

3.4 Figures
-----------

The ECO's own targets and the main sign-off figures of release 1.1 in run r25 are listed below. The README gives the
whole table of the specification's targets for this release.

=====================================  ======================  ============================================
ECO 1 target                           Limit                   Run r25
=====================================  ======================  ============================================
Released cells moved                   0                       0
Cells removed                          the replaced ones       259 (825 fillers besides, not counted)
Cells added                            planned, 715            715 (513 logic, 34 flops, 168 scan cells)
Nets routed again                      planned, 1,525          1,523
Equivalence, RTL, LVS                  pass                    pass
DRC                                    pass                    pass, on the check's drawn windows
Setup at sign-off, worst of all        >= 0                    +3.6 ps (func SS/TT/FF +3.6/+86.0/+121.7)
Hold at sign-off, worst of all         >= 0                    +6.4 ps (func SS/TT/FF +21.6/+13.9/+6.4)
Clock-pin slew at TT, slew and load    within limits           pass
Core insertion delay at SS             <= 350 ps               325.8 ps (own check)
Static IR drop per rail                <= 3%                   1.63% VDD, 1.85% VSS at 59.56 mW
Scan chains 0 to 14 balanced           within 1 flop           796 to 797 flops (own scan flush passes)
=====================================  ======================  ============================================

The power of release 1.1 comes from the patched testbench's workload, which is not release 1.0's, so the powers of
the two releases do not compare the layouts like for like.

3.5 Open at release 1.1
-----------------------

The following are open at release 1.1, and none of them fails a check:

* The keep-out leaves out clock inputs and M2 and M3, and the ``apb_clk`` registers are clocked 6.3 ps later than in
  release 1.0 (design review, finding E10; run r25).
* The drc check judges a drawn share of the die's windows. Under ten seeds on release 1.0's database it drew 367 of
  the 560 windows (run r17), and under sixteen draws on release 1.1's it drew 394 (runs r25, r26 and r29), all clean.
  The sign-off check therefore does not judge the whole die, which signoff/pending records as a 'tool:' row
  (drc-windows). Its stand-in, ``make drc-tiles``, found no marker of a judged rule in any of the 560 windows of
  either release (run r29). It is the project's own check, not the sign-off's.
* The patched top-level testbench does not test READ_HOLDS at its saturation value. A write only clears the counter,
  so it reaches 0xFFFFFFFF only after 2^32 held cycles, and the bench may not preload it (eco/tb.patch says so at the
  read-hold tests). Its longest count passes 2^13. The unit bench of run r28 (section 4) tests saturation at RTL.
* The rtl check of ``pongola_kvc_eco1`` rests 7 of 38,767 compare points on 20,000 random cycles rather than a proof,
  and equiv and rtl compare with ``scan_en`` at 0 only (run r25).


4 Work after release 1.1
========================

The runs after release 1.1 added checks and records and changed neither release's build. They are listed below.

=====  =======  ==================================================================================================
Run    Commit   Work and result
=====  =======  ==================================================================================================
r26    a792ea3  drc of release 1.1 under seeds 1 to 12 on r25's database, with no judged marker; 383 of the 560
                windows drawn and 177 never drawn, 141 of them over the macros with no logic cell
r27    4aad539  ``make ci`` in a fresh clone, 7 of 7 parts passed in 901 s
r28    86ed530  unit bench of release 1.1's register file, all five counters saturate at 0xFFFFFFFF; the preload
                run and the full count of 2^32 + 2,000 held cycles (1,063 s) pass, and a wrapping register file
                fails both
r29    2b2cee2  drc seeds 13 to 15 (394 of 560 windows after sixteen draws), and ``make drc-tiles`` on every window
                of both releases' GDS from r25, with no marker of a judged rule; a 10 nm M2 bar fails on M2.W.1
r30    e8df500  ``signoff run signoff/pongola_kvc_eco1.toml --only placement,slack,routing,power --record`` on
                r25's ECO database, renewing runs/signoff.csv for ``pongola_kvc_eco1`` (hold +6.4 ps in place of
                r21's -4.9 ps)
r31    981ec17  ``make ci`` in a fresh clone, 9 of 9 parts passed in 886 s with the counter saturation parts
=====  =======  ==================================================================================================

The unit bench of run r28 (tests/unit/counter_saturation.cpp) is built by Verilator from rtl/ with eco/rtl.patch
applied. It holds all five counter events, reads the counters through the register file's access port and compares
each read with a cycle model of the interface. In that model the event is registered once on its way, the count stops
at 0xFFFFFFFF, any write clears the counter and loses the event that meets it, a read does not clear it, and the core
reset clears all. The bench runs on the RTL only, because the netlist is flat and the register file cannot be
simulated alone at gate level. The four counters of release 1.0 are the same generate loop with one instance fewer.
No gate-level run reaches saturation. The records are runs/r26-drc-seeds-eco1, runs/r28-counter-saturation and
runs/r29-drc-tiles, and runs/runs.csv gives the rest.


5 Release 1.2
=============

5.1 Change
----------

In release 1.1, WRITE_HOLDS missed the cycles in which a drain for a waiting DMA scale access holds a write in the
input buffer while W1 to W3 are empty, because its event counted a drain only while W1 to W3 held a write (design
review, finding O6). The bench run ``drain_holds`` fails on that event at six and eight banks (run r44). Release 1.2
counts a drain cycle also when the input buffer's head entry holds a write. The change is one term of the event in
eco/rtl.patch, so release 1.2 is ECO 1 made again on release 1.0's database with the mended patch, at the same level
``pongola_kvc_eco1``. The ID version stays 2.

The testbench of release 1.2 adds the run ``drain_holds``, and its sustained run no longer chooses a read phase that
avoids the side table (specification, section 14.3). On that run the write port measures 0.9954 groups per cycle and
the read port 0.9993, with one read at 9 cycles (run r44). Those are misses of the level's goals, listed in
signoff/pending, and no RTL change has been made for them (design review, finding O7). A trial fetch from W1 in the
merge unit halved the merge holds but met the rate at neither bank count, and it is not part of the release (run
r45).

5.2 Build and sign-off
----------------------

Run r42 rebuilt release 1.0 from the frozen RTL to GDS (``make gds NUM_CORES=8``) with the detailed routing counts of
run r25 (18974, 1587, 582, 9 and 0, and in the timing ECO 613, 55, 54, 2, 2 and 0), then ran ``make eco1
NUM_CORES=8``. The netlist patch adds 505 logic cells and 34 registers and removes 259 cells, and the events
register's write-hold input is among its 105 changed endpoints. The ECO's detailed route ended with 0 violations after
8 iterations.

The first sign-off run failed the electrical check on 0.333 ns of slew at SS (limit 0.32 ns) on the three loads of
one net whose wires the ECO routed again, from a scan flop to two logic loads 46 um away. A stage of its own,
``make eco1-swap``, now applies the master swaps listed in eco/eco1_swaps.txt to the routed database, each to a
master of the same size and pins, and the list gives that flop its SLVT master. The second run,
``signoff run signoff/pongola_kvc_eco1.toml --record``, ended SIGNOFF OPEN, with every check passed except the
goals of the sustained run, and the project's own checks pass (``make eco1-checks``).

5.3 Figures
-----------

The ECO's own targets and the main sign-off figures of release 1.2 in run r42 are listed below. The README gives the
whole table of the specification's targets for this release.

=====================================  ======================  ============================================
ECO 1 target                           Limit                   Run r42
=====================================  ======================  ============================================
Released cells moved                   0                       0
Cells removed                          the replaced ones       259 (815 fillers besides, not counted)
Cells added                            planned, 707            707 (505 logic, 34 flops, 168 scan cells)
Cells resized                          the listed swaps        1
Nets routed again                      planned, 1,525          1,494
Equivalence, RTL, LVS                  pass                    pass
DRC                                    pass                    pass, on the check's 112 drawn windows
Setup at sign-off, worst of all        >= 0                    +3.6 ps (func SS/TT/FF +3.6/+86.5/+122.0)
Hold at sign-off, worst of all         >= 0                    +6.2 ps (func SS/TT/FF +21.6/+13.9/+6.2)
Clock-pin slew at TT, slew and load    within limits           pass (40.8 ps clock slew)
Core insertion delay at SS             <= 350 ps               325.8 ps (own check)
Static IR drop, worst rail             <= 3%                   1.86% (13.0 mV) at 60.30 mW
Scan chains 0 to 14 balanced           within 1 flop           796 to 797 flops (own scan flush passes)
Write and read rates, read latency     1, 1, <= 8 cycles       0.9954, 0.9993, 9 (goals open)
=====================================  ======================  ============================================

5.4 Open at release 1.2
-----------------------

The items of section 3.5 stay open at release 1.2, and the following are added:

* The sustained run's write and read rates and the read latency of 9 cycles miss the level's goals (section 5.1).
* Releases 1.1 and 1.2 share the ID version 2, so software cannot tell them apart by the ID.
* The sign-off drc check judged 112 of release 1.2's 560 windows in run r42, and 284 with the draws of seeds 2 to 4,
  all clean (run r47). ``make drc-tiles``, which stands in for the rest, found no marker of a judged rule in any of
  the 560 windows once those draws were read. Its first judgement, with run r42's draw alone, failed on 48
  LIG.LISD.S.7 markers and one M1.S.4-5 marker that release 1.1 had as well. The seeds' draws reached them, and the
  sign-off check counted them among the rules that stock blocks break (run r47).
