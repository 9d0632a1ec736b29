# CLOCKS
create_clock -name core_clk -period 8.33 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# scan_mode and scan_en are 0 throughout operation, so the reset synchronizers are in the path and every flop takes
# its functional input. The scan enable changes only at the shift clock, and the shift mode times it.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports prod_*]

# Port budgets count from the mean clock arrival at the registers once the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set register [at_mean_arrival reg_clk]

# PIXEL LINK (core_clk)
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_first pix_last}]
set_input_delay {*}$core -max 3.8 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 3.8 [get_ports pix_ready]
set_output_delay {*}$core -min 0.0 [get_ports pix_ready]

# PRODUCT LINK (core_clk)
set product_outputs [get_ports {prod_valid prod_data[*] prod_first prod_last}]
set_output_delay {*}$core -max 4.5 $product_outputs
set_output_delay {*}$core -min 0.0 $product_outputs
set_input_delay {*}$core -max 4.5 [get_ports prod_ready]
set_input_delay {*}$core -min 0.0 [get_ports prod_ready]

# STATUS AND SCAN (core_clk, chain 7 on reg_clk)
set core_test_inputs [get_ports {scan_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_test_outputs [get_ports {status_busy status_error scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 4.165 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_output_delay {*}$core -max 4.165 $core_test_outputs
set_output_delay {*}$core -min 0.0 $core_test_outputs
set_input_delay {*}$register -max 20.0 [get_ports scan_in[7]]
set_input_delay {*}$register -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$register -max 20.0 [get_ports scan_out[7]]
set_output_delay {*}$register -min 0.0 [get_ports scan_out[7]]

# REGISTER PORT (reg_clk)
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 16.0 $register_inputs
set_input_delay {*}$register -min 0.0 $register_inputs
set_output_delay {*}$register -max 16.0 $register_outputs
set_output_delay {*}$register -min 0.0 $register_outputs

# RESETS
# Both resets are asynchronous and reach only their own two-flop synchronizers while scan_mode is 0. Each gets an
# input delay of zero on the clock that samples it, so that its paths start somewhere, and is then bounded to one
# period of that clock, with no hold check.
set_input_delay {*}$core 0.0 [get_ports core_rst_n]
set_input_delay {*}$register 0.0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency 8.33 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 40.0 -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# CLOCK CROSSINGS
# core_clk and reg_clk are asynchronous. Requests and done levels pass two-flop synchronizers, and the words
# beside them are held while they are sampled, so each crossing is bounded to one core_clk period, which is
# less than the synchronizer's two cycles, and has no hold check.
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The core's decode registers sample the held address at the edge where the synchronized request rises, one core
# period after the first stage took the request, and the staging read uses that sample. Bounded to half a period,
# the address settles at least 4.165 ns before it, less the skews of the two clocks. Write data and the write flag
# are used from samples a cycle or more later.
set held_address [get_cells u_register_port.cfg_addr*]
set_max_delay -ignore_clock_latency 4.165 -from $held_address -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 8.33 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# LINE BUFFER READ
set srams [get_cells -filter "ref_name =~ RM_IHPSG13_1P_*" *]
set sram_clocks [get_pins -of_objects $srams -filter "lib_pin_name == A_CLK"]
set sram_data [get_pins -of_objects $srams -filter "lib_pin_name =~ A_DOUT*"]
set capture {}
foreach pin [all_registers -data_pins] {
  if {[string match {u_line_buffer.*/D} [get_full_name $pin]]} { lappend capture $pin }
}
# The SRAM read access takes 6.45 ns at the slow corner. Read data is captured two cycles after the read, with no
# access to the macro in between (an assertion in line_buffer checks both), so setup is checked at the second edge.
set_multicycle_path -setup 2 -from $sram_clocks -through $sram_data -to $capture
# Hold moves back to the read edge itself, since the capture registers are not loaded between read and capture.
set_multicycle_path -hold 1 -from $sram_clocks -through $sram_data -to $capture
