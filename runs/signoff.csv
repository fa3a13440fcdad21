name,figure,value
prd_rx,bench_cycles,21611
prd_rx,bench_sustained_rate_msps,530.2
prd_rx,bench_update_rate_msps,533.3
prd_rx,cell_area_um2,313855
prd_rx,core_area_um2,1.20623e+06
prd_rx,die_area_um2,1.21822e+06
prd_rx,excepted_endpoints,0
prd_rx,exceptions,4
prd_rx,hold_slack_ns,0.152366
prd_rx,period_ns,7.5
prd_rx,power_mw,23.0339
prd_rx,setup_slack_ns,0.267906
prd_rx,synth_cells,17401
prd_rx,timed_endpoints,9826
prd_rx,wire_length_um,1.0473e+06
prd_top,bench_cycles,21611
prd_top,bench_sustained_rate_msps,530.2
prd_top,bench_update_rate_msps,533.3
prd_top,cell_area_um2,290322
prd_top,core_area_um2,5.7846e+06
prd_top,die_area_um2,5.81316e+06
prd_top,excepted_endpoints,2750
prd_top,exceptions,16
prd_top,hold_slack_ns,0.143082
prd_top,max_delays_ns,7.5
prd_top,own_power_mw,4.55542
prd_top,period_ns,7.5
prd_top,power_mw,96.6916
prd_top,setup_slack_ns,0.279996
prd_top,synth_cells,7892
prd_top,timed_endpoints,15901
prd_top,wire_length_um,1.74542e+06
