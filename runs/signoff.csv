name,figure,value
pongola_kvc,bench_cycles,7572
pongola_kvc,bench_read_groups_per_cycle,1
pongola_kvc,bench_read_latency_cycles,8
pongola_kvc,bench_write_groups_per_cycle,1
pongola_kvc,cell_area_um2,10617.2
pongola_kvc,core_area_um2,50526.8
pongola_kvc,die_area_um2,52518.3
pongola_kvc,excepted_endpoints,300
pongola_kvc,exceptions,10
pongola_kvc,hold_slack_ns,0.006451
pongola_kvc,max_delays_ns,0.889
pongola_kvc,period_ns,0.889
pongola_kvc,power_mw,60.4359
pongola_kvc,setup_slack_ns,0.005406
pongola_kvc,synth_cells,57391
pongola_kvc,timed_endpoints,54938
pongola_kvc,wire_length_um,922910
pongola_kvc_eco1,bench_cycles,10876
pongola_kvc_eco1,bench_read_groups_per_cycle,0.9993
pongola_kvc_eco1,bench_read_latency_cycles,9
pongola_kvc_eco1,bench_write_groups_per_cycle,0.9954
pongola_kvc_eco1,cell_area_um2,10672.2
pongola_kvc_eco1,core_area_um2,50526.8
pongola_kvc_eco1,die_area_um2,52518.3
pongola_kvc_eco1,excepted_endpoints,300
pongola_kvc_eco1,exceptions,10
pongola_kvc_eco1,hold_slack_ns,0.006153
pongola_kvc_eco1,max_delays_ns,0.889
pongola_kvc_eco1,period_ns,0.889
pongola_kvc_eco1,power_mw,60.2971
pongola_kvc_eco1,setup_slack_ns,0.003571
pongola_kvc_eco1,synth_cells,58470
pongola_kvc_eco1,timed_endpoints,55074
pongola_kvc_eco1,wire_length_um,935238
pongola_kvc_nb8,bench_cycles,11145
pongola_kvc_nb8,bench_read_groups_per_cycle,1
pongola_kvc_nb8,bench_read_latency_cycles,8
pongola_kvc_nb8,bench_write_groups_per_cycle,0.9967
pongola_kvc_nb8,cell_area_um2,11190.8
pongola_kvc_nb8,core_area_um2,61689.9
pongola_kvc_nb8,die_area_um2,63898.9
pongola_kvc_nb8,excepted_endpoints,300
pongola_kvc_nb8,exceptions,10
pongola_kvc_nb8,hold_slack_ns,0.007155
pongola_kvc_nb8,max_delays_ns,0.889
pongola_kvc_nb8,period_ns,0.889
pongola_kvc_nb8,power_mw,69.265
pongola_kvc_nb8,setup_slack_ns,0.012209
pongola_kvc_nb8,synth_cells,59882
pongola_kvc_nb8,timed_endpoints,60354
pongola_kvc_nb8,wire_length_um,1.02038e+06
