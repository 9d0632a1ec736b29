# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: scan_mode bypasses the reset synchronizers. scan_en is left free, so that its paths to the scan enable
# of every flop and clock gate are timed as an input at the shift clock.
set_case_analysis 1 [get_ports scan_mode]
# With scan_mode at 1 the resets reach the flops without their synchronizers. They are held inactive through the
# whole of a shift and change only while the clocks are stopped, so they are constants here.
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports prod_*]

# Port budgets count from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# PORTS ON core_clk
# Every port has a quarter of the shift period.
set core_inputs [get_ports {pix_valid pix_data[*] pix_first pix_last prod_ready core_rst_n scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {pix_ready prod_valid prod_data[*] prod_first prod_last status_busy status_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# PORTS ON reg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n scan_in[7]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[7]}]
set_input_delay {*}$register -max 10.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 10.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs
# scan_en also reaches the scan enables of chain 7, so it has the same budget on reg_clk.
set_input_delay {*}$register -max 10.0 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0.0 -add_delay [get_ports scan_en]

# CLOCK CROSSINGS
# No chain crosses between the clocks, and no functional path is captured while scan_en is 1. Each crossing is
# bounded to one shift period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
