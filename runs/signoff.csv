name,figure,value
prd_rx,bench_cycles,21535
prd_rx,bench_sustained_rate_msps,467.3
prd_rx,bench_update_rate_msps,470
prd_rx,cell_area_um2,307641
prd_rx,core_area_um2,1.35422e+06
prd_rx,die_area_um2,1.36692e+06
prd_rx,excepted_endpoints,0
prd_rx,exceptions,2
prd_rx,hold_slack_ns,0.07128
prd_rx,period_ns,8.51
prd_rx,power_mw,25.3782
prd_rx,setup_slack_ns,0.53769
prd_rx,synth_cells,17271
prd_rx,timed_endpoints,12013
prd_rx,wire_length_um,1.09609e+06
prd_top,bench_cycles,21535
prd_top,bench_sustained_rate_msps,467.3
prd_top,bench_update_rate_msps,470
prd_top,cell_area_um2,290446
prd_top,core_area_um2,6.38895e+06
prd_top,die_area_um2,6.4193e+06
prd_top,excepted_endpoints,2708
prd_top,exceptions,16
prd_top,hold_slack_ns,0.023061
prd_top,max_delays_ns,8
prd_top,period_ns,8.51
prd_top,power_mw,118.281
prd_top,setup_slack_ns,0.870159
prd_top,synth_cells,9526
prd_top,timed_endpoints,15799
prd_top,wire_length_um,1.82816e+06
