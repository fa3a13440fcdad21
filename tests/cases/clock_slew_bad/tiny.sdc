# Tiny block, one clock buffer on a heavy wire

create_clock -name clk -period 10.0 [get_ports clk]
set_max_transition 0.8 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]
set_input_delay -clock clk 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk 0.0 [get_ports q]
