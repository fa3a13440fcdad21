name,figure,value
prd_rx,bench_cycles,21572
prd_rx,bench_sustained_rate_msps,497.1
prd_rx,bench_update_rate_msps,500
prd_rx,cell_area_um2,313196
prd_rx,core_area_um2,1.20623e+06
prd_rx,die_area_um2,1.21822e+06
prd_rx,excepted_endpoints,0
prd_rx,exceptions,4
prd_rx,hold_slack_ns,0.150938
prd_rx,period_ns,8
prd_rx,power_mw,21.4867
prd_rx,setup_slack_ns,0.762119
prd_rx,synth_cells,17496
prd_rx,timed_endpoints,9826
prd_rx,wire_length_um,1.03889e+06
prd_top,bench_cycles,21572
prd_top,bench_sustained_rate_msps,497.1
prd_top,bench_update_rate_msps,500
prd_top,cell_area_um2,294747
prd_top,core_area_um2,5.7846e+06
prd_top,die_area_um2,5.81316e+06
prd_top,excepted_endpoints,2748
prd_top,exceptions,16
prd_top,hold_slack_ns,0.138151
prd_top,max_delays_ns,8
prd_top,own_power_mw,4.23795
prd_top,period_ns,8
prd_top,power_mw,90.1855
prd_top,setup_slack_ns,1.32268
prd_top,synth_cells,7849
prd_top,timed_endpoints,15895
prd_top,wire_length_um,1.73641e+06
