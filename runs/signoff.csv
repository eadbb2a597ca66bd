name,figure,value
npusch_rx,bench_cycles,324417
npusch_rx,bench_drain_cycles,192887
npusch_rx,bench_idle_end_ns,160294
npusch_rx,bench_idle_start_ns,294
npusch_rx,bench_load_end_ns,2.58733e+06
npusch_rx,bench_load_start_ns,169974
npusch_rx,cell_area_um2,2.44074e+06
npusch_rx,core_area_um2,6.90965e+06
npusch_rx,die_area_um2,7.02456e+06
npusch_rx,excepted_endpoints,8
npusch_rx,exceptions,8
npusch_rx,hold_slack_ns,0.029646
npusch_rx,max_delays_ns,24
npusch_rx,period_ns,8
npusch_rx,power_mw,26.7729
npusch_rx,setup_slack_ns,0.218788
npusch_rx,synth_cells,105446
npusch_rx,timed_endpoints,103166
npusch_rx,wire_length_um,9.71454e+06
npusch_rx-eco1,bench_cycles,324417
npusch_rx-eco1,bench_drain_cycles,192887
npusch_rx-eco1,bench_idle_end_ns,160294
npusch_rx-eco1,bench_idle_start_ns,294
npusch_rx-eco1,bench_load_end_ns,2.58733e+06
npusch_rx-eco1,bench_load_start_ns,169974
npusch_rx-eco1,cell_area_um2,2.44103e+06
npusch_rx-eco1,core_area_um2,6.90965e+06
npusch_rx-eco1,die_area_um2,7.02456e+06
npusch_rx-eco1,eco_changed,100
npusch_rx-eco1,excepted_endpoints,8
npusch_rx-eco1,exceptions,8
npusch_rx-eco1,hold_slack_ns,0.029905
npusch_rx-eco1,max_delays_ns,24
npusch_rx-eco1,period_ns,8
npusch_rx-eco1,power_mw,26.8025
npusch_rx-eco1,setup_slack_ns,0.218788
npusch_rx-eco1,synth_cells,105445
npusch_rx-eco1,timed_endpoints,103166
npusch_rx-eco1,wire_length_um,9.71819e+06
npusch_rx-eco2,bench_cycles,324417
npusch_rx-eco2,bench_drain_cycles,192887
npusch_rx-eco2,bench_idle_end_ns,160294
npusch_rx-eco2,bench_idle_start_ns,294
npusch_rx-eco2,bench_load_end_ns,2.58733e+06
npusch_rx-eco2,bench_load_start_ns,169974
npusch_rx-eco2,cell_area_um2,2.44272e+06
npusch_rx-eco2,core_area_um2,6.90965e+06
npusch_rx-eco2,die_area_um2,7.02456e+06
npusch_rx-eco2,eco_changed,99
npusch_rx-eco2,excepted_endpoints,8
npusch_rx-eco2,exceptions,8
npusch_rx-eco2,hold_slack_ns,0.030181
npusch_rx-eco2,max_delays_ns,24
npusch_rx-eco2,period_ns,8
npusch_rx-eco2,power_mw,26.8079
npusch_rx-eco2,setup_slack_ns,0.213829
npusch_rx-eco2,synth_cells,106415
npusch_rx-eco2,timed_endpoints,103226
npusch_rx-eco2,wire_length_um,9.76083e+06
npusch_rx-metal,bench_cycles,324417
npusch_rx-metal,bench_drain_cycles,192887
npusch_rx-metal,bench_idle_end_ns,160294
npusch_rx-metal,bench_idle_start_ns,294
npusch_rx-metal,bench_load_end_ns,2.58733e+06
npusch_rx-metal,bench_load_start_ns,169974
npusch_rx-metal,cell_area_um2,2.44074e+06
npusch_rx-metal,core_area_um2,6.90965e+06
npusch_rx-metal,die_area_um2,7.02456e+06
npusch_rx-metal,eco_changed,0
npusch_rx-metal,excepted_endpoints,8
npusch_rx-metal,exceptions,8
npusch_rx-metal,hold_slack_ns,0.029982
npusch_rx-metal,max_delays_ns,24
npusch_rx-metal,period_ns,8
npusch_rx-metal,power_mw,26.8479
npusch_rx-metal,setup_slack_ns,0.222077
npusch_rx-metal,synth_cells,106415
npusch_rx-metal,timed_endpoints,103226
npusch_rx-metal,wire_length_um,9.77133e+06
