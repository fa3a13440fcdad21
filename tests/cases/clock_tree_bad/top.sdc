# Tiny top, one copy clocked through two delay cells

create_clock -name clk -period 10.0 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk 0.0 [get_ports q]
