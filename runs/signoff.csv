name,figure,value
goatfish_rnm,bench_cycles,4033
goatfish_rnm,bench_throughput_pct,100
goatfish_rnm,cell_area_um2,16351.4
goatfish_rnm,core_area_um2,48540.9
goatfish_rnm,die_area_um2,49497.4
goatfish_rnm,excepted_endpoints,340
goatfish_rnm,exceptions,18
goatfish_rnm,hold_slack_ns,0.011552
goatfish_rnm,max_delays_ns,0.87
goatfish_rnm,period_ns,0.87
goatfish_rnm,power_mw,241.184
goatfish_rnm,setup_slack_ns,0.034561
goatfish_rnm,synth_cells,92182
goatfish_rnm,timed_endpoints,66036
goatfish_rnm,wire_length_um,1.32523e+06
goatfish_rnm_counters,bench_cycles,4033
goatfish_rnm_counters,bench_throughput_pct,100
goatfish_rnm_counters,cell_area_um2,16390.5
goatfish_rnm_counters,core_area_um2,48540.9
goatfish_rnm_counters,die_area_um2,49497.4
goatfish_rnm_counters,excepted_endpoints,340
goatfish_rnm_counters,exceptions,18
goatfish_rnm_counters,hold_slack_ns,0.011568
goatfish_rnm_counters,max_delays_ns,0.87
goatfish_rnm_counters,period_ns,0.87
goatfish_rnm_counters,power_mw,241.256
goatfish_rnm_counters,setup_slack_ns,0.034581
goatfish_rnm_counters,synth_cells,92499
goatfish_rnm_counters,timed_endpoints,66036
goatfish_rnm_counters,wire_length_um,1.33554e+06
goatfish_rnm_inject,bench_cycles,4033
goatfish_rnm_inject,bench_throughput_pct,100
goatfish_rnm_inject,cell_area_um2,16622.6
goatfish_rnm_inject,core_area_um2,48540.9
goatfish_rnm_inject,die_area_um2,49497.4
goatfish_rnm_inject,excepted_endpoints,340
goatfish_rnm_inject,exceptions,18
goatfish_rnm_inject,hold_slack_ns,0.011571
goatfish_rnm_inject,max_delays_ns,0.87
goatfish_rnm_inject,period_ns,0.87
goatfish_rnm_inject,power_mw,241.261
goatfish_rnm_inject,setup_slack_ns,0.034685
goatfish_rnm_inject,synth_cells,91820
goatfish_rnm_inject,timed_endpoints,66036
goatfish_rnm_inject,wire_length_um,1.33656e+06
goatfish_rnm_restore,bench_cycles,4033
goatfish_rnm_restore,bench_throughput_pct,100
goatfish_rnm_restore,cell_area_um2,16628.9
goatfish_rnm_restore,core_area_um2,48540.9
goatfish_rnm_restore,die_area_um2,49497.4
goatfish_rnm_restore,excepted_endpoints,340
goatfish_rnm_restore,exceptions,18
goatfish_rnm_restore,hold_slack_ns,0.011571
goatfish_rnm_restore,max_delays_ns,0.87
goatfish_rnm_restore,period_ns,0.87
goatfish_rnm_restore,power_mw,241.286
goatfish_rnm_restore,setup_slack_ns,0.028497
goatfish_rnm_restore,synth_cells,91769
goatfish_rnm_restore,timed_endpoints,66036
goatfish_rnm_restore,wire_length_um,1.33767e+06
goatfish_rnm_spares,bench_cycles,4033
goatfish_rnm_spares,bench_throughput_pct,100
goatfish_rnm_spares,cell_area_um2,16622.6
goatfish_rnm_spares,core_area_um2,48540.9
goatfish_rnm_spares,die_area_um2,49497.4
goatfish_rnm_spares,excepted_endpoints,340
goatfish_rnm_spares,exceptions,18
goatfish_rnm_spares,hold_slack_ns,0.011571
goatfish_rnm_spares,max_delays_ns,0.87
goatfish_rnm_spares,period_ns,0.87
goatfish_rnm_spares,power_mw,241.261
goatfish_rnm_spares,setup_slack_ns,0.034685
goatfish_rnm_spares,synth_cells,92499
goatfish_rnm_spares,timed_endpoints,66036
goatfish_rnm_spares,wire_length_um,1.33636e+06
goatfish_rnm_stall,bench_cycles,4033
goatfish_rnm_stall,bench_throughput_pct,100
goatfish_rnm_stall,cell_area_um2,16628.9
goatfish_rnm_stall,core_area_um2,48540.9
goatfish_rnm_stall,die_area_um2,49497.4
goatfish_rnm_stall,excepted_endpoints,340
goatfish_rnm_stall,exceptions,18
goatfish_rnm_stall,hold_slack_ns,0.011571
goatfish_rnm_stall,max_delays_ns,0.87
goatfish_rnm_stall,period_ns,0.87
goatfish_rnm_stall,power_mw,241.286
goatfish_rnm_stall,setup_slack_ns,0.028497
goatfish_rnm_stall,synth_cells,91769
goatfish_rnm_stall,timed_endpoints,66036
goatfish_rnm_stall,wire_length_um,1.33767e+06
