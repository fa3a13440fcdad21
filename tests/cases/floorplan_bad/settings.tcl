# Settings of the bad floorplan case

set utilization 0.54
set log_master delay_log
set signal_layers Metal1-TopMetal1
