# Receiver partition, scan shift mode

# Clock
create_clock -name clk -period 50.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift holds every scan flop on its scan input, the other modes leave scan_en free.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on for the whole of scan, as the interface specifies for shift.
set_case_analysis 1 [get_ports test_mode]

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

# Budgets count from the mean clock arrival, as in the functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set samples [get_ports {rx_i[*] rx_q[*] rx_valid}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set others {}
foreach port [all_inputs -no_clocks] {
  set name [get_name $port]
  if {![string match rx_* $name] && ![string match scan_* $name] && $name ne "test_mode"} {
    lappend others $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![string match scan_out* [get_name $port]]} {
    lappend outputs $port
  }
}

# Samples and every other input
set_input_delay {*}$outside -max 4.0 $samples
set_input_delay {*}$outside -min -0.15 $samples
set_input_delay {*}$outside -max 4.0 $others
set_input_delay {*}$outside -min 0.0 $others
set_output_delay {*}$outside -max 4.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Budget the scan ports. The tester drives scan_in and samples scan_out 20 ns from the top's clock, and the
# top's buffers and wires take up to 0.4 ns in and 1.6 ns out.
set_input_delay {*}$outside -max 21.0 $scan_inputs
set_input_delay {*}$outside -min -0.15 $scan_inputs
set_output_delay {*}$outside -max 22.0 $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
