# Tiny top, clk period held in a variable

set clk_period 0.3
create_clock -name clk -period $clk_period [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk 0.0 [get_ports q]
