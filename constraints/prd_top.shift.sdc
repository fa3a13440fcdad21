# prd_top scan shift mode

# Define the clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Hold scan_en high, since this mode only shifts the chains
set_case_analysis 1 [get_ports scan_en]

# Hold test_mode high, which bypasses the synchronizers and reset pipelines while shifting
set_case_analysis 1 [get_ports test_mode]

# Limit transitions on data and clock paths
set_max_transition 0.8 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

# Load and drive every port
set_load 0.020 [get_ports *]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Count port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# Budget the scan chains
# Chains 0 to 4 shift on clk and chain 5 on reg_clk. The tester gets 20 ns of the 50 ns cycle on each side.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set clk_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$clk_outside -max 20.0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 20.0 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_scan_outputs
set_input_delay {*}$reg_outside -max 20.0 [get_ports {scan_in[5]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {scan_in[5]}]
set_output_delay {*}$reg_outside -max 20.0 [get_ports {scan_out[5]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {scan_out[5]}]

# Budget the south edge samples
set rx_inputs [get_ports {rx0_* rx1_* rx2_* rx3_*}]
set_input_delay {*}$clk_outside -max 3.0 $rx_inputs
set_input_delay {*}$clk_outside -min 0.0 $rx_inputs

# Budget the trigger
set_input_delay {*}$clk_outside -max 3.4 [get_ports trig]
set_input_delay {*}$clk_outside -min 0.0 [get_ports trig]

# Budget the register port
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$reg_outside -max 18.0 $cfg_inputs
set_input_delay {*}$reg_outside -min 0.0 $cfg_inputs
set_output_delay {*}$reg_outside -max 18.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0 $cfg_outputs

# Budget the stream and memory test port
set north_inputs [get_ports {m_axis_tready mbist_en mbist_sel* mbist_a_* mbist_b_* mbist_din*}]
set north_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser* mbist_dout*}]
set_input_delay {*}$clk_outside -max 4.2 $north_inputs
set_input_delay {*}$clk_outside -min 0.0 $north_inputs
set_output_delay {*}$clk_outside -max 4.2 $north_outputs
set_output_delay {*}$clk_outside -min 0.0 $north_outputs

# Bound the resets
# These inputs are asynchronous in this mode too. Bound their delay to the same 7.5 ns as in the functional
# mode, and drop the hold check, which has no meaning here.
set async_inputs [get_ports {rst_n reg_rst_n}]
set_max_delay 7.5 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Bound the clock crossings
# clk and reg_clk come from separate tester channels, and shift data never crosses between their chains.
# The functional crossings between them stay bounded to 7.5 ns, with no hold check across the unrelated clocks.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
