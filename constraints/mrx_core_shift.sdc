source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_smp -period 50.0 [get_ports clk_smp]
create_clock -name clk_host -period 50.0 [get_ports clk_host]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Shift mode holds the shift enable high, so every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and holds the SRAMs disabled during shift.
set_case_analysis 1 [get_ports scan_mode]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_transition 0.9 [current_design]
set_max_transition -clock_path 0.45 [all_clocks]
set_max_fanout 16 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS AND RESETS
# Chains 0 to 6 and rst_smp_n belong to clk_smp, chain 7 and rst_host_n to clk_host. With test mode high the
# resets bypass their synchronizers and reach the flops directly, so they are timed like the scan data.
set smp_outside [at_mean_arrival clk_smp]
set host_outside [at_mean_arrival clk_host]
set smp_test_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] rst_smp_n}]
set smp_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set host_test_inputs [get_ports {scan_in[7] rst_host_n}]
set host_test_outputs [get_ports {scan_out[7]}]
set_input_delay -max 10.0 {*}$smp_outside $smp_test_inputs
set_input_delay -min 0.0 {*}$smp_outside $smp_test_inputs
set_output_delay -max 10.0 {*}$smp_outside $smp_test_outputs
set_output_delay -min 0.0 {*}$smp_outside $smp_test_outputs
set_input_delay -max 10.0 {*}$host_outside $host_test_inputs
set_input_delay -min 0.0 {*}$host_outside $host_test_inputs
set_output_delay -max 10.0 {*}$host_outside $host_test_outputs
set_output_delay -min 0.0 {*}$host_outside $host_test_outputs

# FUNCTIONAL PORTS
# These carry nothing during shift but still reach flop D pins and come from flops, so they get the same 20%.
set smp_inputs [get_ports {adc_a1[*] adc_b1[*] adc_b2[*] adc_rm[*] lo_lock lo_step_ack}]
set smp_outputs [get_ports {lo_tune_in[*] lo_tune_lo[*] lo_ratio_n[*] lo_ratio_m[*] lo_strobe}]
set host_inputs [get_ports {host_rx_data[*] host_rx_valid host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_data[*] host_tx_valid}]
set_input_delay -max 10.0 {*}$smp_outside $smp_inputs
set_input_delay -min 0.0 {*}$smp_outside $smp_inputs
set_output_delay -max 10.0 {*}$smp_outside $smp_outputs
set_output_delay -min 0.0 {*}$smp_outside $smp_outputs
set_input_delay -max 10.0 {*}$host_outside $host_inputs
set_input_delay -min 0.0 {*}$host_outside $host_inputs
set_output_delay -max 10.0 {*}$host_outside $host_outputs
set_output_delay -min 0.0 {*}$host_outside $host_outputs

# CLOCK DOMAIN CROSSINGS
# No chain crosses a domain, but the functional crossings between clk_smp and clk_host are still there, with
# the same 4.0 ns bound as in functional mode. The bound is set between registers, because with test mode
# high each reset port also reaches the other clock's flops through the bypassed synchronizers, and those
# paths are test inputs timed against the 50 ns shift period like every other port.
set smp_registers [all_registers -clock clk_smp]
set host_registers [all_registers -clock clk_host]
set_max_delay 4.0 -ignore_clock_latency -from $smp_registers -to $host_registers
set_max_delay 4.0 -ignore_clock_latency -from $host_registers -to $smp_registers
# Every crossing is sampled by a synchronizer or qualified by one, so a hold check between the domains has no meaning.
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks clk_host]
set_false_path -hold -from [get_clocks clk_host] -to [get_clocks clk_smp]
