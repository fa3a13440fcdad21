# Receiver partition, functional mode

# Clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan_en and test_mode low, as the top does in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Limit transitions on data and clock paths
set_max_transition 0.8 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

# On-chip variation on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads at every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set samples [get_ports {rx_i[*] rx_q[*] rx_valid}]
set inputs [all_inputs -no_clocks]
set others {}
foreach port $inputs {
  if {![string match rx_* [get_name $port]]} {
    lappend others $port
  }
}

# Samples from the front end, south edge
set_input_delay {*}$outside -max 3.5 $samples
set_input_delay {*}$outside -min 0.0 $samples

# Schedule, template, delay, readout, memory test, reset and scan, north edge
set_input_delay {*}$outside -max 4.0 $others
set_input_delay {*}$outside -min 0.0 $others

# Estimates, envelope, return bus and scan outputs, north edge
set_output_delay {*}$outside -max 3.5 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
