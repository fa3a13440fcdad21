name,figure,value
prd_rx,bench_cycles,21572
prd_rx,bench_sustained_rate_msps,497.1
prd_rx,bench_update_rate_msps,500
prd_rx,cell_area_um2,321196
prd_rx,core_area_um2,1.35422e+06
prd_rx,die_area_um2,1.36692e+06
prd_rx,excepted_endpoints,0
prd_rx,exceptions,4
prd_rx,hold_slack_ns,0.156867
prd_rx,period_ns,8
prd_rx,power_mw,21.7625
prd_rx,setup_slack_ns,0.439851
prd_rx,synth_cells,17414
prd_rx,timed_endpoints,9816
prd_rx,wire_length_um,1.21996e+06
prd_top,bench_cycles,21572
prd_top,bench_sustained_rate_msps,497.1
prd_top,bench_update_rate_msps,500
prd_top,cell_area_um2,297030
prd_top,core_area_um2,6.38895e+06
prd_top,die_area_um2,6.4193e+06
prd_top,excepted_endpoints,2740
prd_top,exceptions,16
prd_top,hold_slack_ns,0.140805
prd_top,max_delays_ns,8
prd_top,own_power_mw,4.53247
prd_top,period_ns,8
prd_top,power_mw,91.5832
prd_top,setup_slack_ns,0.905834
prd_top,synth_cells,7890
prd_top,timed_endpoints,15859
prd_top,wire_length_um,1.83764e+06
