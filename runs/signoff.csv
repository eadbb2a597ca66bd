name,figure,value
npusch_rx,bench_cycles,324416
npusch_rx,bench_drain_cycles,192886
npusch_rx,bench_idle_end_ns,160294
npusch_rx,bench_idle_start_ns,294
npusch_rx,bench_load_end_ns,2.58732e+06
npusch_rx,bench_load_start_ns,169974
npusch_rx,cell_area_um2,2.54454e+06
npusch_rx,core_area_um2,7.25306e+06
npusch_rx,die_area_um2,7.37078e+06
npusch_rx,excepted_endpoints,8
npusch_rx,exceptions,8
npusch_rx,hold_slack_ns,0.070934
npusch_rx,max_delays_ns,24
npusch_rx,period_ns,8
npusch_rx,power_mw,68.842
npusch_rx,setup_slack_ns,0.177702
npusch_rx,synth_cells,129696
npusch_rx,timed_endpoints,102084
npusch_rx,wire_length_um,1.07985e+07
