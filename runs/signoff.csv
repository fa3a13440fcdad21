name,figure,value
prd_rx,bench_cycles,21572
prd_rx,bench_sustained_rate_msps,497.1
prd_rx,bench_update_rate_msps,500
prd_rx,cell_area_um2,320652
prd_rx,core_area_um2,1.35422e+06
prd_rx,die_area_um2,1.36692e+06
prd_rx,excepted_endpoints,0
prd_rx,exceptions,4
prd_rx,hold_slack_ns,0.151751
prd_rx,period_ns,8
prd_rx,power_mw,26.7488
prd_rx,setup_slack_ns,0.450436
prd_rx,synth_cells,17447
prd_rx,timed_endpoints,9780
prd_rx,wire_length_um,1.16203e+06
prd_top,bench_cycles,21572
prd_top,bench_sustained_rate_msps,497.1
prd_top,bench_update_rate_msps,500
prd_top,cell_area_um2,299222
prd_top,core_area_um2,6.38895e+06
prd_top,die_area_um2,6.4193e+06
prd_top,excepted_endpoints,2708
prd_top,exceptions,16
prd_top,hold_slack_ns,0.139956
prd_top,max_delays_ns,8
prd_top,period_ns,8
prd_top,power_mw,123.789
prd_top,setup_slack_ns,0.990624
prd_top,synth_cells,9499
prd_top,timed_endpoints,15799
prd_top,wire_length_um,1.80662e+06
