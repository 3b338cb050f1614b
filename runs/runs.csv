run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,note
r01,2026-12-20,8ddbf78,place,-10.7,-125.7,n/a,RUDY 1.150 (4.5% tiles),n/a,54136,ideal clocks at SS
r02,2026-12-20,4046554,cts (stopped in repair),-135.2,-65028.5,n/a,n/a,n/a,58556,clock gates split; insertion about 400 ps
r03,2026-12-20,e1600ff,place + global-route trial,+25.2,0.0,n/a,5802 first pass (lean),n/a,n/a,GRT trial on r02 tree; 14 um spine
r04,2026-12-20,7a15d70/8b4ad43,detailed route (stopped),-8.1,-17.2,-69.5,0 at global route,20703 after first pass,n/a,20 um spine; placed WNS -55.0; hold repair stopped at RSZ-0060
r05,2026-12-20,ed231e4,function checks,n/a,n/a,n/a,n/a,n/a,n/a,lock design bench coverage mutants pass
r06,2026-12-21,8b4ad43,hold repair trial,n/a,n/a,-12.2,n/a,n/a,n/a,HB delay cells freed; hold TNS -115.9 ns to -28 ps
r08,2026-12-21,0ca2fcc,bench,n/a,n/a,n/a,n/a,n/a,n/a,directed tests for M2 M10 M11 M12 and need_w3; bench passes at 7 and 8 banks
r07,2026-12-21,a7b5c52/0172271/fd44c39,gds + full sign-off,-693.2,-944900,-311.4,0 at global route,4494 router; 202 deck markers,56994,placed WNS -38.3; after the tree -96.9; sign-off FAIL with 12 checks failing
r09,2026-12-21,d143d17,cts trial (r07 placement),-5.4,-8.4,-9.3,n/a,n/a,n/a,insertion 283.6 ps largest; new clock tree stage not yet routed
r10,2026-12-21,c20b5f3/a36b6bb/5a9e39e,gds + full sign-off,-70.1,-3827,-26.3,0 at global route (2nd attempt; 33 on M6 in the 1st),0 router; 0 judged deck markers,56986,placed WNS -58.6; outline 52518 um2; LVS clean; ECO repair not working; make signoff SIGNOFF OPEN (25 pass; slack clocks electrical rtl(tool) open); SLVT ECO trial -47.9 ps
r11,2026-12-21,13bbcab,bench,n/a,n/a,n/a,n/a,n/a,n/a,workload 1.0 groups a cycle at seeds 1 to 10 after the generator fix; R1 sequence passes
r12,2026-12-21,afa2f36,CI place timing,n/a,n/a,n/a,n/a,n/a,n/a,metric reports 373 s of 1550 s to placement; SKIP_REPORT_METRICS=1 in CI; block identical
r13,2026-12-21,472211b/001feb2/8303e40/e7ae863,make signoff from an empty build (fresh clone),-18.5,-450,-0.5,0 at global route (20 extra iterations),0 router; 0 judged deck markers,57391,make signoff: SIGNOFF FAIL (24 pass; stale clocks row; record); --record run: SIGNOFF OPEN (25 pass; slack and electrical open); own checks 9/9; port skew 34.9 ps; clock slew 40.3 ps TT; 10 slew pins; ECO 188 SLVT + 3 delay cells routed; LVS clean
r14,2026-12-22,3434365 (stages to routing of r13),ECO rerun on r13 routed database; make gds; signoff --record,+5.4,0,+6.5,0 at global route (r13),0 router; 0 judged deck markers,57391,--record run: SIGNOFF FAIL (26 pass; electrical: 2 slew pins and 1 load pin on two ECO delay cells at an SRAM corner); own checks 9/9; ECO 188 SLVT + 32 resized + 22 clock buffers (145 registers) + 9 drive buffers + 32 delay cells routed in 59.6 min; port skew 35.2 ps; clock slew 41.6 ps TT; 60.44 mW
r14b,2026-12-22,da367d9 (stages to routing of r13),ECO rerun on r13 routed database with delay cells beside their pins; make gds; signoff run -j 8,+5.12 (final report),0,n/a (log lost),0 at global route (r13),0 router,57391,signoff run: SIGNOFF PASS (28 pass; lock/frozen/antenna/rebuilt/levels/faults N/A outside the workspace); own checks 9/9; make views 8.2 min; ECO DRT 0 violations in 6 iterations; sign-off report lost with the machine
r16,2026-12-22,6706df1,CI (.ci/run) timed,n/a,n/a,n/a,n/a,n/a,n/a,CI passed 6 of 6 parts in 762 s wall at 9 threads beside run r15 (place 670 s; signoff-function 422 s beside it)
r15,2026-12-22,897c57a,make signoff from an empty build (fresh clone); make views,+4.4,0,+5.6,0 at global route,0 router (18974/1587/582/9/0; ECO 613/55/54/2/2/0),57391,make signoff: SIGNOFF PASS (29 pass incl. lock; N/A frozen/antenna/rebuilt/levels/faults); own checks 9/9; 60.43 mW; insertion delay 325.1 ps SS; 2 h 34 min; make views 3 min 23 s
r17,2026-12-22,ea2ea9e,make gds from an empty build (fresh clone) on a new machine; signoff run -j 6 --out of its own,+4.4,0,+5.6,0 at global route,0 router (18974/1587/582/9/0; ECO 613/55/54/2/2/0),57391,release 1.0 rebuilt in 2 h 11 min: SIGNOFF PASS (29 pass incl. lock); 60.43 mW; IR 1.64%/1.87%; per-corner and per-interface slack in the record
r18,2026-12-22,f9b34c9,make signoff from an empty build (fresh clone),n/a,n/a,n/a,n/a,n/a,n/a,stopped in global routing: paused then ended to leave memory for the ECO's detailed routing (two routers do not fit in 47 GB)
r19,2026-12-23,5373100,make eco1 on r17's database; signoff run on level pongola_kvc_eco1 (stopped after 14 checks),n/a,n/a,-8.6 (FF),n/a,0 router (4431/238/183/6/1/1/0; 26 min),n/a,ECO 1 first layout: 448 logic cells + 34 registers added; 279 replaced; equiv and lvs pass; setup -64.3 ps (func SS) and slew 1.53 ns on unbuffered scan links; frozen failed on filler names
r20,2026-12-23,6f9270a,make eco1 on r17's database; signoff run on level pongola_kvc_eco1 (stopped after 15 checks),-1.3,n/a,-5.5 (FF),n/a,0 router (3830/251/154/12/3/3/0; 26 min),n/a,ECO 1 second layout: frozen and equiv pass; slew 0.73 ns on a 52-load new net and 0.67 ns on buffered long scan links; dma_rsp_ready setup -1.3 ps
r21,2026-12-23,df36032,make eco1 on r17's database; signoff run on level pongola_kvc_eco1 --record,+3.1,n/a,-4.9 (FF),n/a,0 router (2899/228/143/11/5/5/0; 27 min),58115 (synth),ECO 1 third layout: SIGNOFF FAIL 25 pass; failed slack (hold 19 endpoints) electrical (34 slew; 27 port buffers) clocks (73 ps TT) goals (1460 nets rerouted vs 1094); own checks 6/6; 59.56 mW; IR 1.85%
r22,2026-12-23,6c82500,make eco1 on r17's database; signoff run on level pongola_kvc_eco1,-1.3,-1.3,+6.4,n/a,0 router (3253/199/154/7/1/1/0; 33 min),58115 (synth),ECO 1 fourth layout: 26 pass; slack open (setup -1.3 ps dma_rsp_ready; port net 12.95 fF vs 10.21); clocks/electrical/goals failed only on stale pending rows (all items pass); own checks 6/6; 715 cells added; 259 removed; 0 moved; 1496 nets rerouted
r23,2026-12-23,a76eb70,make eco1 on r17's database (keep-out beside input port nets); signoff run on level pongola_kvc_eco1 at 3a77385,+3.6,0,+6.4,n/a,0 router (3344/212/168/5/3/3/0; 30 min),58115 (synth),ECO 1 fifth layout: SIGNOFF PASS 30 pass (N/A antenna/rebuilt/levels/faults); own checks 6/6; dma_rsp_ready +4.0 ps (port net 7.76 fF); 715 added; 259 removed; 0 moved; 1523 nets rerouted; 59.56 mW; IR 1.85%
r25,2026-12-23,e8df500,make signoff NUM_CORES=8 from a fresh clone with an empty build (release 1.0 to GDS; ECO 1 layout; signoff on both levels),+3.6,0,+5.6,0,0 router (release 18974/1587/582/9/0 and 613/55/54/2/2/0; ECO 3344/212/168/5/3/3/0),57391 (synth),SIGNOFF PASS pongola_kvc 29 pass and pongola_kvc_eco1 30 pass; own checks 9/9 and 6/6; 3 h 02 min wall clock; 36.65 GB peak; release 1.1 setup +3.6 hold +6.4; 59.56 mW; IR 1.85%; figures equal to r17 and r23; wns and hold columns are the worst of both levels
r26,2026-12-23,a792ea3,signoff run signoff/pongola_kvc_eco1.toml --only drc --seed 1..12 on r25's ECO database (four at a time; -j 3 then -j 2),n/a,n/a,n/a,n/a,0 judged markers in 12 seeds,n/a,drc windows of release 1.1: 383 of 560 covered with r25's draw; 177 never drawn (141 with no logic cell over the macros; 29 with 1 to 121 cells; 7 with 122 or more); last seeds add 4 new windows each
r27,2026-12-23,4aad539,make ci in a fresh clone with an empty build (beside four drc seeds of r26),n/a,n/a,n/a,n/a,n/a,n/a,CI 7 passed 0 failed in 901 s (signoff-function 388 s; signoff-eco1 388 s; place 813 s); under the 20-minute aim
r28,2026-12-23,86ed530,make counter-saturation / counter-saturation-full / counter-saturation-test (unit bench of release 1.1's register file in Verilator),n/a,n/a,n/a,n/a,n/a,n/a,all five counters saturate at 0xFFFFFFFF: preload run 2464 cycles 0 errors; full count 4294969494 cycles in 1063 s 0 errors; a wrapping register file fails both (32 errors each)
r29,2026-12-23,2b2cee2,signoff --only drc --seed 13..15 on r25's ECO database; make drc-tiles on r25's GDS of release 1.1 and of release 1.0 (DRC_JOBS 13); make drc-tiles-test,n/a,n/a,n/a,n/a,0 judged markers (seeds) and 0 of judged rules (all 560 windows of each release),n/a,seeds 13-15 add 3/6/2 windows: 394 of 560 drawn by 16 draws; platform deck on a clip of every window: release 1.1 218464 markers and release 1.0 217289 all in the 17 rules the sign-off runs leave unjudged; 10 nm M2 bar over a macro fails on M2.W.1
r30,2026-12-23,e8df500,signoff run signoff/pongola_kvc_eco1.toml --only placement slack routing power --record -j 4 on r25's ECO database,+3.6,n/a,+6.4,n/a,n/a,n/a,runs/signoff.csv renewed for pongola_kvc_eco1 with r25's figures (it held r21's: hold -4.9 ps and setup +3.1 ps then); 4 checks passed; the other figures unchanged
r31,2026-12-23,981ec17,make ci in a fresh clone with an empty build (beside r30),n/a,n/a,n/a,n/a,n/a,n/a,CI 9 passed 0 failed in 886 s (signoff-function 438 s; signoff-eco1 421 s; place 710 s; counter-saturation 13 s; counter-saturation-test 13 s); under the 20-minute aim
r32,2026-12-23,ae6a7d2,synth (pongola_kvc_nb8; make nb8-synth and make unit-cells for both levels),n/a,n/a,n/a,n/a,n/a,59442 (synth),eight-bank derivative: 31155.0 um2 with 10 macros; +3.6% cells flat and +8.5% by unit against release 1.0 (57391); scan netlist 32693 um2 sets the outline 304.24 x 202.77 um at 53%
r33,2026-12-23,ae6a7d2,place (pongola_kvc_nb8; 8 threads),-56.7,-6740,n/a,RUDY 333.8 (3.03% tiles),n/a,63961 (placed),own checks pass (floorplan 0 failures; 53.0%; SLVT 4.6%; scan flush 16 chains of 864; reset sim); worst groups R6 scale byte to the response head (-56.7) and dma_rsp_ready to the DMA response register (-47.2); six-bank stamps and placed database equal to fa032c2's
r34,2026-12-23,ae6a7d2,cts (pongola_kvc_nb8) and tree trials on r33's placement,-44.0,-10481,+14.6,n/a,n/a,n/a,first tree 244.8 to 309.3 ps at placement (six-bank tree 285.0 at the same step in r09); trials: gates in eights -3.3 ps; BUFx16f/BUFx24 +45.5 ps; clock-pin buffer -5.2 ps; late leaves at 10 ps stopped; N1's 15 ps not reached
r35,2026-12-24,1ecef5b,route (6 threads) + fill/final/GDS by hand without the timing ECO (its DRT stopped on DRT-1231); signoff run on pongola_kvc_nb8 (not ended at landing),-25.6,-477,pass,0 at global route (2 extra iterations),0 router (19435/1665/682/6/0; 100 min; 35.17 GB),n/a,derivative first full pass: insertion 302.3 ps routed; own checks 6/6; signoff FAIL slack (57 endpoints) and electrical (1 slew 321.2 ps); 22 checks passed incl. lvs routing gatesim rtl equiv power; drc ir mutants not ended
r36,2026-12-24,1ecef5b,make ci in a fresh clone with the derivative's parts (beside r35),n/a,n/a,n/a,n/a,n/a,n/a,CI 13 passed 0 failed in 1911 s on a loaded machine (over the 20-minute aim); both placements equal r33's files
r37,2026-12-24,0bf5165,eco + finish + gds (pongola_kvc_nb8; make nb8-gds NUM_CORES=8; the derivative's ECO wrapper) and a signoff run stopped after corners,+5.9 (flow),0,-0.4 (signoff FF),n/a,0 router (ECO retry 252/50/47/0; 57 min; 35.96 GB router; 37.07 GB stage),76540 (placed),ECO: 304 SLVT swaps 9 resizes 11 buffers 24 hold cells; DRT-1231 on u_merge_unit.writeback_data[4] SI then routed clean on retry; signoff setup pass all corners and electrical clean; hold func/shift FF -0.4 ps at dma_req_data[116] to u_skid.out_data[116]; insertion 303.2 ps; own checks 6/6
r38,2026-12-24,0bf5165,finish + gds with the listed clock gate swap (nb8/flow/eco_swaps.txt) and the full signoff run with --record (signoff config 2f7f32d),+8.1,0,+2.0,n/a,0 (drc on 131 of 651 windows),76540 (placed),SIGNOFF PASS pongola_kvc_nb8 (28 passed); power 68.13 mW TT; IR 1.66% VDD 1.71% VSS; mutants 30/30 control 20/20; coverage 921/921 395/395; own checks 6/6; six-bank stage inputs equal fa032c2's
r39,2026-12-24,2f7f32d,cts trials on r33's placement (N1),n/a,n/a,n/a,n/a,n/a,n/a,distance_between_buffers 40: 303.3 ps (-6.0); with BUFx12f at the clock pin: 298.1 ps (-11.2); distance 25: 359.3 ps (+50.0); N1's 15 ps not reached
r40,2026-12-24,2f7f32d,make ci in a fresh clone with the six-bank RTL checks side by side (beside r38's signoff run),n/a,n/a,n/a,n/a,n/a,n/a,CI 13 passed 0 failed in 1800 s on a loaded machine; RTL chain 1317 s (1910 in r36); the two placements (1608 and 1610 s) set the time
r41,2026-12-24,bd99187,make views RELEASE=nb8 and make drc-tiles RELEASE=nb8 on r38's layout,n/a,n/a,n/a,n/a,0 judged markers in 651 of 651 windows,n/a,views written with every stage unchanged (9 min 44 s); insertion delay on the views' SPEF 303.2 ps SS and 212.8 ps FF; drc-tiles 69 min at 12 jobs: 254592 markers all in the 17 rules unjudged by the sign-off
r44,2026-12-24,b617c88,signoff --only lock/design/bench/coverage(/mutants) on the mended sources of release 1.2 and the derivative; drain_holds on the unmended event (own Verilator builds),n/a,n/a,n/a,n/a,n/a,n/a,drain_holds fails on the unmended WRITE_HOLDS event at 6 and 8 banks and passes on the mended one; sustained run 0.9954/0.9993 latency 9 (6 banks) and 0.9967/1.0000 latency 8 (8 banks); 300 writes with reads three ahead take 302/301 cycles; nb8 mutants 30/30 and 20/20; coverage 921/921 395/395
r42,2026-12-24,9efb9de,make gds (release 1.0 rebuilt from the frozen RTL) and make eco1 with the mended ECO 1 patch and the swap stage; signoff run on pongola_kvc_eco1 twice (the second with --record); make eco1-checks,+3.6,n/a,+6.2,n/a,release 1.0 DRT 18974/1587/582/9/0 and ECO 613/55/54/2/2/0 (as r25); ECO 1 DRT 3107/169/137/5/5/1/1/0; drc pass on 112 of 560 windows,74392,ECO 1 patch 505 logic cells 34 registers 259 removed; first sign-off failed electrical (0.333 ns slew on one rerouted net) and record; one scan flop swapped to SLVT; second sign-off SIGNOFF OPEN with only the bench goals open (0.9954/0.9993/latency 9); 1494 nets rerouted; own checks pass
r43,2026-12-25,7f2826b,nb8-cts and nb8-route (8 threads) on the mended RTL,n/a,n/a,n/a,n/a,DRT 20057/1665/712/21/6/3/3/0,n/a,through the clock tree in 50.6 min; detailed route from the saved global route in 94 min alone (an earlier try killed by the OOM killer); timing ECO and sign-off not run
r45,2026-12-25,c36b61b,trial fetch from W1 in the merge unit (not adopted): signoff --only bench on the ECO 1 sources and the derivative before and after (2 jobs); workload seeds 1 to 12 in own Verilator builds; merge-pipeline model runs,n/a,n/a,n/a,n/a,n/a,n/a,sustained run 0.9954/0.9993/9 to 0.9795/0.9993/9 (6 banks) and 0.9967/1.0000/8 to 0.9997/1.0000/8 (8 banks); merge holds per run over 12 seeds 4.6 to 2.3 and 5.5 to 2.0; rate of 1.0 not met; trial kept as a diff in the record
r46,2026-12-25,76d0439,nb8-eco and nb8-gds (8 threads) from r43's route on the mended RTL with an empty swap list; full signoff run with --record (-j 8); make nb8-checks,+12.2,0,+7.2,n/a,0 (drc on 131 of 651 windows),76166 (placed),SIGNOFF OPEN pongola_kvc_nb8 (27 passed; open: goals on bench_write_groups_per_cycle 0.9967 as listed); ECO 1164 cells to SLVT 16 resized 16 buffers 23 delay cells; ECO DRT 530/40/36/2/2/0 in 62.7 min at 36.66 GB; power 69.27 mW TT; IR 1.66% VDD 1.79% VSS; mutants 30/30 control 20/20; coverage 921/921 395/395; own checks 6/6 (SLVT 9.3%; insertion delay 307.1 ps)
r47,2026-12-25,4170c6d,make drc-tiles DRC_JOBS=6 on release 1.2 (r42 GDS); signoff --only drc under seeds 2 3 4 on pongola_kvc_eco1 (-j 2; seeds 1 5 6 stopped after their clips); make drc-tiles-judge; make drc-tiles RELEASE=nb8 DRC_JOBS=8 on the r46 GDS; signoff --only drc under seeds 2 3 on pongola_kvc_nb8 (-j 4; seed 1 stopped after its clips),n/a,n/a,n/a,n/a,first judgement 49 judged markers (48 LIG.LISD.S.7 and 1 M1.S.4-5 as in release 1.1); 0 in 560 of 560 windows with the seeds read; seeds 2 3 4 drc PASS; derivative first judgement 52 judged markers (48 LIG.LISD.S.7 and 4 M1.S.4-5); 0 in 651 of 651 windows with seeds 2 3 read,n/a,sign-off draws cover 284 of 560 windows of release 1.2; the three windows of the markers drawn by seed 3 and counted among the rules that stock blocks break; derivative sign-off draws cover 279 of 651 windows
