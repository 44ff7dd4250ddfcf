# PORT GROUPS
# Name, ports, direction, clock, reference, and the functional budget as the largest and smallest port delay.
# A "mean" budget counts from the clock's mean register arrival, a "root" one from the clock edge at the pin.
set port_groups {
  adc_in        {adc_a1[*] adc_b1[*] adc_b2[*] adc_rm[*]}       input  clk_smp  mean 3.83  0.0
  lo_in         {lo_lock lo_step_ack}                           input  clk_smp  root 7.53  2.0
  lo_out        {lo_tune_in[*] lo_tune_lo[*] lo_ratio_n[*] lo_ratio_m[*] lo_strobe} output clk_smp root 3.53 0.0
  host_in       {host_rx_data[*] host_rx_valid host_tx_ready}   input  clk_host mean 8.0   0.0
  host_out      {host_rx_ready host_tx_data[*] host_tx_valid}   output clk_host mean 8.0   0.0
  scan_smp_in   {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} input clk_smp mean 1.702 0.0
  scan_smp_out  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} output clk_smp mean 1.702 0.0
  scan_host_in  {scan_in[7]}                                    input  clk_host mean 4.0   0.0
  scan_host_out {scan_out[7]}                                   output clk_host mean 4.0   0.0
}

# The worst slack of the paths that start or end at a group's ports, in ns, or "none" when no path is timed.
proc group_slack {ports direction side} {
  set ends [get_ports $ports]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $ends -path_delay $side -group_path_count 1 -sort_by_slack]
  } else {
    set paths [find_timing_paths -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
  }
  set worst none
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
