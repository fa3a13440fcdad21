# Whole detector, sky130 reference at 90 MHz

# Clocks
create_clock -name clk -period 11.11 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk reg_clk}]

# The register port crosses between the clocks only through synchronizers and a handshake that
# samples stable words, and the reference is judged by simulation and equivalence, not by timing.
set_clock_groups -asynchronous -group [get_clocks clk] -group [get_clocks reg_clk]

# Drivers and loads at every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# Samples and trigger
set_input_delay -clock clk -max 3.0 [get_ports {rx*}]
set_input_delay -clock clk -max 3.4 [get_ports trig]

# Register port
set_input_delay -clock reg_clk -max 18.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay -clock reg_clk -max 18.0 [get_ports {cfg_ack cfg_rdata[*]}]

# Stream and memory test port
set_input_delay -clock clk -max 4.2 [get_ports {m_axis_tready mbist_en mbist_sel[*] mbist_a_* mbist_b_* mbist_din[*]}]
set_output_delay -clock clk -max 4.2 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] mbist_dout[*]}]

# Resets and scan
set_input_delay -clock clk -max 4.2 [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay -clock reg_clk -max 18.0 [get_ports reg_rst_n]
set_output_delay -clock clk -max 4.2 [get_ports {scan_out[*]}]
