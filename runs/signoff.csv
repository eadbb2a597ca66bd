name,figure,value
npusch_rx,bench_cycles,324416
npusch_rx,bench_drain_cycles,192886
npusch_rx,bench_idle_end_ns,160294
npusch_rx,bench_idle_start_ns,294
npusch_rx,bench_load_end_ns,2.58732e+06
npusch_rx,bench_load_start_ns,169974
npusch_rx,cell_area_um2,2.55857e+06
npusch_rx,core_area_um2,7.25306e+06
npusch_rx,die_area_um2,7.37078e+06
npusch_rx,excepted_endpoints,8
npusch_rx,exceptions,8
npusch_rx,hold_slack_ns,0.077698
npusch_rx,max_delays_ns,24
npusch_rx,period_ns,8
npusch_rx,power_mw,26.46
npusch_rx,setup_slack_ns,0.186152
npusch_rx,synth_cells,129398
npusch_rx,timed_endpoints,101720
npusch_rx,wire_length_um,1.05412e+07
npusch_rx-eco1,bench_cycles,324416
npusch_rx-eco1,bench_drain_cycles,192886
npusch_rx-eco1,bench_idle_end_ns,160294
npusch_rx-eco1,bench_idle_start_ns,294
npusch_rx-eco1,bench_load_end_ns,2.58732e+06
npusch_rx-eco1,bench_load_start_ns,169974
npusch_rx-eco1,cell_area_um2,2.54484e+06
npusch_rx-eco1,core_area_um2,7.25306e+06
npusch_rx-eco1,die_area_um2,7.37078e+06
npusch_rx-eco1,eco_changed,101
npusch_rx-eco1,excepted_endpoints,8
npusch_rx-eco1,exceptions,8
npusch_rx-eco1,hold_slack_ns,0.070944
npusch_rx-eco1,max_delays_ns,24
npusch_rx-eco1,period_ns,8
npusch_rx-eco1,power_mw,68.8566
npusch_rx-eco1,setup_slack_ns,0.177702
npusch_rx-eco1,synth_cells,129376
npusch_rx-eco1,timed_endpoints,102084
npusch_rx-eco1,wire_length_um,1.08002e+07
npusch_rx-eco2,bench_cycles,324416
npusch_rx-eco2,bench_drain_cycles,192886
npusch_rx-eco2,bench_idle_end_ns,160294
npusch_rx-eco2,bench_idle_start_ns,294
npusch_rx-eco2,bench_load_end_ns,2.58732e+06
npusch_rx-eco2,bench_load_start_ns,169974
npusch_rx-eco2,cell_area_um2,2.54659e+06
npusch_rx-eco2,core_area_um2,7.25306e+06
npusch_rx-eco2,die_area_um2,7.37078e+06
npusch_rx-eco2,eco_changed,104
npusch_rx-eco2,excepted_endpoints,8
npusch_rx-eco2,exceptions,8
npusch_rx-eco2,hold_slack_ns,0.070346
npusch_rx-eco2,max_delays_ns,24
npusch_rx-eco2,period_ns,8
npusch_rx-eco2,power_mw,68.8682
npusch_rx-eco2,setup_slack_ns,0.177683
npusch_rx-eco2,synth_cells,130713
npusch_rx-eco2,timed_endpoints,102144
npusch_rx-eco2,wire_length_um,1.08519e+07
