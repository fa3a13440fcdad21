# Tiny top, clock far too fast for its one path

create_clock -name clk -period 0.3 [get_ports clk]
set_input_delay -clock clk 0.0 [get_ports {rst_n d}]
set_output_delay -clock clk 0.0 [get_ports q]
