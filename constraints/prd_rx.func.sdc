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
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set others {}
foreach port [all_inputs -no_clocks] {
  if {![string match rx_* [get_name $port]] && ![string match scan_in* [get_name $port]]} {
    lappend others $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend outputs $port
  }
}

# Samples from the front end, south edge. The top passes them and scan_in on short wires, and at the fast
# corner they reach the pins up to 0.08 ns before the partition's mean clock arrival, so their minimum is
# -0.15 ns.
set_input_delay {*}$outside -max 3.5 $samples
set_input_delay {*}$outside -min -0.15 $samples

# Schedule, template, delay, readout, memory test and reset, north edge
set_input_delay {*}$outside -max 4.0 $others
set_input_delay {*}$outside -min 0.0 $others

# Estimates, envelope and return bus, north edge
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Budget the scan ports
# scan_en is 0 here, yet the scan flops still sample scan_in and drive scan_out. The top gives its scan
# ports 4.2 ns of the cycle on clk, and its buffers and wires to and from the partition's pins take up to
# 0.4 ns in and 1.8 ns out.
set_input_delay {*}$outside -max 4.7 $scan_inputs
set_input_delay {*}$outside -min -0.15 $scan_inputs
set_output_delay {*}$outside -max 6.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
