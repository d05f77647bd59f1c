name,figure,value
alkaid_rob,bench_cycles,3092
alkaid_rob,bench_fragments_per_kcycle,2000
alkaid_rob,bench_idle_latency_cycles,10
alkaid_rob,bench_packets_per_kcycle,500
alkaid_rob,cell_area_um2,10108.9
alkaid_rob,core_area_um2,33264.3
alkaid_rob,die_area_um2,34875.1
alkaid_rob,excepted_endpoints,176
alkaid_rob,exceptions,10
alkaid_rob,hold_slack_ns,0.010778
alkaid_rob,max_delays_ns,1.25
alkaid_rob,period_ns,1.25
alkaid_rob,power_mw,118.876
alkaid_rob,setup_slack_ns,0.134905
alkaid_rob,synth_cells,49184
alkaid_rob,timed_endpoints,66454
alkaid_rob,wire_length_um,523623
alkaid_rob_900,bench_cycles,3112
alkaid_rob_900,bench_fragments_per_kcycle,2000
alkaid_rob_900,bench_idle_latency_cycles,10
alkaid_rob_900,bench_packets_per_kcycle,500
alkaid_rob_900,cell_area_um2,10122.7
alkaid_rob_900,core_area_um2,33264.3
alkaid_rob_900,die_area_um2,34875.1
alkaid_rob_900,excepted_endpoints,176
alkaid_rob_900,exceptions,10
alkaid_rob_900,hold_slack_ns,0.010273
alkaid_rob_900,max_delays_ns,1.111
alkaid_rob_900,period_ns,1.111
alkaid_rob_900,power_mw,133.403
alkaid_rob_900,setup_slack_ns,0.079984
alkaid_rob_900,synth_cells,49156
alkaid_rob_900,timed_endpoints,66490
alkaid_rob_900,wire_length_um,513374
alkaid_rob_900_rev3,bench_cycles,3112
alkaid_rob_900_rev3,bench_fragments_per_kcycle,2000
alkaid_rob_900_rev3,bench_idle_latency_cycles,10
alkaid_rob_900_rev3,bench_packets_per_kcycle,500
alkaid_rob_900_rev3,cell_area_um2,10122.7
alkaid_rob_900_rev3,core_area_um2,33264.3
alkaid_rob_900_rev3,die_area_um2,34875.1
alkaid_rob_900_rev3,excepted_endpoints,176
alkaid_rob_900_rev3,exceptions,10
alkaid_rob_900_rev3,hold_slack_ns,0.010273
alkaid_rob_900_rev3,max_delays_ns,1.111
alkaid_rob_900_rev3,period_ns,1.111
alkaid_rob_900_rev3,power_mw,133.403
alkaid_rob_900_rev3,setup_slack_ns,0.078988
alkaid_rob_900_rev3,synth_cells,49150
alkaid_rob_900_rev3,timed_endpoints,66490
alkaid_rob_900_rev3,wire_length_um,513947
alkaid_rob_compact,bench_cycles,3116
alkaid_rob_compact,bench_fragments_per_kcycle,2000
alkaid_rob_compact,bench_idle_latency_cycles,10
alkaid_rob_compact,bench_packets_per_kcycle,500
alkaid_rob_compact,cell_area_um2,10132.7
alkaid_rob_compact,core_area_um2,27406.6
alkaid_rob_compact,die_area_um2,28870.4
alkaid_rob_compact,excepted_endpoints,176
alkaid_rob_compact,exceptions,10
alkaid_rob_compact,hold_slack_ns,0.01064
alkaid_rob_compact,max_delays_ns,1.25
alkaid_rob_compact,period_ns,1.25
alkaid_rob_compact,power_mw,118.697
alkaid_rob_compact,setup_slack_ns,0.160185
alkaid_rob_compact,synth_cells,49168
alkaid_rob_compact,timed_endpoints,66490
alkaid_rob_compact,wire_length_um,477988
alkaid_rob_compact_rev4,bench_cycles,3116
alkaid_rob_compact_rev4,bench_fragments_per_kcycle,2000
alkaid_rob_compact_rev4,bench_idle_latency_cycles,10
alkaid_rob_compact_rev4,bench_packets_per_kcycle,500
alkaid_rob_compact_rev4,cell_area_um2,10132.7
alkaid_rob_compact_rev4,core_area_um2,27406.6
alkaid_rob_compact_rev4,die_area_um2,28870.4
alkaid_rob_compact_rev4,excepted_endpoints,176
alkaid_rob_compact_rev4,exceptions,10
alkaid_rob_compact_rev4,hold_slack_ns,0.01064
alkaid_rob_compact_rev4,max_delays_ns,1.25
alkaid_rob_compact_rev4,period_ns,1.25
alkaid_rob_compact_rev4,power_mw,118.697
alkaid_rob_compact_rev4,setup_slack_ns,0.160185
alkaid_rob_compact_rev4,synth_cells,49403
alkaid_rob_compact_rev4,timed_endpoints,66490
alkaid_rob_compact_rev4,wire_length_um,478153
alkaid_rob_compact_rev5,bench_cycles,3116
alkaid_rob_compact_rev5,bench_fragments_per_kcycle,2000
alkaid_rob_compact_rev5,bench_idle_latency_cycles,10
alkaid_rob_compact_rev5,bench_packets_per_kcycle,500
alkaid_rob_compact_rev5,cell_area_um2,10954.5
alkaid_rob_compact_rev5,core_area_um2,27406.6
alkaid_rob_compact_rev5,die_area_um2,28870.4
alkaid_rob_compact_rev5,excepted_endpoints,176
alkaid_rob_compact_rev5,exceptions,10
alkaid_rob_compact_rev5,hold_slack_ns,0.010971
alkaid_rob_compact_rev5,max_delays_ns,1.25
alkaid_rob_compact_rev5,period_ns,1.25
alkaid_rob_compact_rev5,power_mw,117.17
alkaid_rob_compact_rev5,setup_slack_ns,0.141768
alkaid_rob_compact_rev5,synth_cells,50044
alkaid_rob_compact_rev5,timed_endpoints,74783
alkaid_rob_compact_rev5,wire_length_um,525560
alkaid_rob_eco,bench_cycles,3116
alkaid_rob_eco,bench_fragments_per_kcycle,2000
alkaid_rob_eco,bench_idle_latency_cycles,10
alkaid_rob_eco,bench_packets_per_kcycle,500
alkaid_rob_eco,cell_area_um2,10108.9
alkaid_rob_eco,core_area_um2,33264.3
alkaid_rob_eco,die_area_um2,34875.1
alkaid_rob_eco,excepted_endpoints,176
alkaid_rob_eco,exceptions,10
alkaid_rob_eco,hold_slack_ns,0.010826
alkaid_rob_eco,max_delays_ns,1.25
alkaid_rob_eco,period_ns,1.25
alkaid_rob_eco,power_mw,118.86
alkaid_rob_eco,setup_slack_ns,0.134021
alkaid_rob_eco,synth_cells,49496
alkaid_rob_eco,timed_endpoints,66472
alkaid_rob_eco,wire_length_um,525362
alkaid_rob_rev3,bench_cycles,3116
alkaid_rob_rev3,bench_fragments_per_kcycle,2000
alkaid_rob_rev3,bench_idle_latency_cycles,10
alkaid_rob_rev3,bench_packets_per_kcycle,500
alkaid_rob_rev3,cell_area_um2,10108.9
alkaid_rob_rev3,core_area_um2,33264.3
alkaid_rob_rev3,die_area_um2,34875.1
alkaid_rob_rev3,excepted_endpoints,176
alkaid_rob_rev3,exceptions,10
alkaid_rob_rev3,hold_slack_ns,0.010826
alkaid_rob_rev3,max_delays_ns,1.25
alkaid_rob_rev3,period_ns,1.25
alkaid_rob_rev3,power_mw,118.86
alkaid_rob_rev3,setup_slack_ns,0.136437
alkaid_rob_rev3,synth_cells,49168
alkaid_rob_rev3,timed_endpoints,66472
alkaid_rob_rev3,wire_length_um,525988
