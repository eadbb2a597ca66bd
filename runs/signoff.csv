name,figure,value
npusch_rx,bench_cycles,324416
npusch_rx,bench_drain_cycles,192886
npusch_rx,bench_idle_end_ns,160294
npusch_rx,bench_idle_start_ns,294
npusch_rx,bench_load_end_ns,2.58732e+06
npusch_rx,bench_load_start_ns,169974
npusch_rx,cell_area_um2,2.38857e+06
npusch_rx,core_area_um2,6.90965e+06
npusch_rx,die_area_um2,7.02456e+06
npusch_rx,excepted_endpoints,8
npusch_rx,exceptions,8
npusch_rx,hold_slack_ns,0.049781
npusch_rx,max_delays_ns,24
npusch_rx,period_ns,8
npusch_rx,power_mw,25.8174
npusch_rx,setup_slack_ns,0.319102
npusch_rx,synth_cells,102849
npusch_rx,timed_endpoints,101370
npusch_rx,wire_length_um,9.33774e+06
npusch_rx-eco1,bench_cycles,324416
npusch_rx-eco1,bench_drain_cycles,192886
npusch_rx-eco1,bench_idle_end_ns,160294
npusch_rx-eco1,bench_idle_start_ns,294
npusch_rx-eco1,bench_load_end_ns,2.58732e+06
npusch_rx-eco1,bench_load_start_ns,169974
npusch_rx-eco1,cell_area_um2,2.38886e+06
npusch_rx-eco1,core_area_um2,6.90965e+06
npusch_rx-eco1,die_area_um2,7.02456e+06
npusch_rx-eco1,eco_changed,101
npusch_rx-eco1,excepted_endpoints,8
npusch_rx-eco1,exceptions,8
npusch_rx-eco1,hold_slack_ns,0.049781
npusch_rx-eco1,max_delays_ns,24
npusch_rx-eco1,period_ns,8
npusch_rx-eco1,power_mw,25.8465
npusch_rx-eco1,setup_slack_ns,0.319103
npusch_rx-eco1,synth_cells,103171
npusch_rx-eco1,timed_endpoints,101370
npusch_rx-eco1,wire_length_um,9.34209e+06
npusch_rx-eco2,bench_cycles,324416
npusch_rx-eco2,bench_drain_cycles,192886
npusch_rx-eco2,bench_idle_end_ns,160294
npusch_rx-eco2,bench_idle_start_ns,294
npusch_rx-eco2,bench_load_end_ns,2.58732e+06
npusch_rx-eco2,bench_load_start_ns,169974
npusch_rx-eco2,cell_area_um2,2.39056e+06
npusch_rx-eco2,core_area_um2,6.90965e+06
npusch_rx-eco2,die_area_um2,7.02456e+06
npusch_rx-eco2,eco_changed,100
npusch_rx-eco2,excepted_endpoints,8
npusch_rx-eco2,exceptions,8
npusch_rx-eco2,hold_slack_ns,0.049937
npusch_rx-eco2,max_delays_ns,24
npusch_rx-eco2,period_ns,8
npusch_rx-eco2,power_mw,25.8502
npusch_rx-eco2,setup_slack_ns,0.319103
npusch_rx-eco2,synth_cells,104192
npusch_rx-eco2,timed_endpoints,101430
npusch_rx-eco2,wire_length_um,9.37026e+06
npusch_rx-metal,bench_cycles,324416
npusch_rx-metal,bench_drain_cycles,192886
npusch_rx-metal,bench_idle_end_ns,160294
npusch_rx-metal,bench_idle_start_ns,294
npusch_rx-metal,bench_load_end_ns,2.58732e+06
npusch_rx-metal,bench_load_start_ns,169974
npusch_rx-metal,cell_area_um2,2.38857e+06
npusch_rx-metal,core_area_um2,6.90965e+06
npusch_rx-metal,die_area_um2,7.02456e+06
npusch_rx-metal,eco_changed,0
npusch_rx-metal,excepted_endpoints,8
npusch_rx-metal,exceptions,8
npusch_rx-metal,hold_slack_ns,0.049838
npusch_rx-metal,max_delays_ns,24
npusch_rx-metal,period_ns,8
npusch_rx-metal,power_mw,25.905
npusch_rx-metal,setup_slack_ns,0.319104
npusch_rx-metal,synth_cells,104192
npusch_rx-metal,timed_endpoints,101430
npusch_rx-metal,wire_length_um,9.38383e+06
