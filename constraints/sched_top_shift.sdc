# shift clocks
# The crossings keep the functional mode's bound of one core period, which is
# the grade's: SCHED_PERIOD_PS, as in the functional constraints.
set period [expr {[info exists ::env(SCHED_PERIOD_PS)] ? $::env(SCHED_PERIOD_PS) : 1250}]
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 40 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# between the two clocks
# The tester runs clk and mgmt_clk apart in this mode too. No chain crosses
# between them, and the functional paths that do keep the bound of the
# functional mode, with their hold checks cut.
set_max_delay $period -from [get_clocks clk] -to [get_clocks mgmt_clk] -ignore_clock_latency
set_max_delay $period -from [get_clocks mgmt_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# every chain shifts
# Scan enable is held high for the whole of this mode.
set_case_analysis 1 [get_ports scan_en]

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only
set typical_only [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# resets
# Both resets are asynchronous to every clock and enter through two-flop
# synchronizers. Each is bounded to one core period to its first stage, and
# its hold check is cut. The input delay of 0 only gives the timer a start for
# that bound.
set reset_inputs [get_ports {rst_n mgmt_rst_n}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay $period -from $reset_inputs -ignore_clock_latency
set_false_path -hold -from $reset_inputs

# clk ports, half the shift period each way
set core_inputs [get_ports {req*_valid req*_data[*] pull_valid pull_worker[*] pull_credit[*] scan_en}]
set core_outputs [get_ports {req*_ready pull_ready grant_valid grant_data[*]}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# mgmt_clk ports, half the shift period each way
set management_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[19]}]
set management_outputs [get_ports {reg_ack reg_rdata[*] scan_out[19]}]
set_input_delay {*}$management -max 5000 $management_inputs
set_input_delay {*}$management -min 0 $management_inputs
set_output_delay {*}$management -max 5000 $management_outputs
set_output_delay {*}$management -min 0 $management_outputs
