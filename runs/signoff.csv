name,figure,value
demosaic,bench_latency_cycles,4053
demosaic,bench_pixels_per_cycle,1
demosaic,cell_area_um2,717116
demosaic,core_area_um2,2.86511e+06
demosaic,die_area_um2,2.94458e+06
demosaic,excepted_endpoints,326
demosaic,exceptions,13
demosaic,hold_slack_ns,0.052716
demosaic,max_delays_ns,7.299
demosaic,period_ns,7.299
demosaic,power_mw,74.6492
demosaic,setup_slack_ns,0.370213
demosaic,synth_cells,28554
demosaic,timed_endpoints,39491
demosaic,wire_length_um,2.50864e+06
