# core clock
# The period is the grade's: the build exports SCHED_PERIOD_PS, and sign-off
# sets it in each mode of a grade's configuration. Without it, this is the
# 800 MHz grade. Every budget below follows from it.
set period [expr {[info exists ::env(SCHED_PERIOD_PS)] ? $::env(SCHED_PERIOD_PS) : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# management clock
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 40 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 10 [get_clocks mgmt_clk]

# between the two clocks
# clk and mgmt_clk are asynchronous. Every path between them ends in a two-flop
# synchronizer or carries register-port data that is held stable while the
# synchronized request is up. The paths are bounded to one core period, so that
# held data settles before the request that qualifies it, and their hold checks
# are cut.
set_max_delay $period -from [get_clocks clk] -to [get_clocks mgmt_clk] -ignore_clock_latency
set_max_delay $period -from [get_clocks mgmt_clk] -to [get_clocks clk] -ignore_clock_latency
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# functional mode
# Scan enable is held low, so that only functional paths are timed here.
set_case_analysis 0 [get_ports scan_en]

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

# request ports, west
# 600 ps in and 560 ps out at 1250 ps, scaled to the period and rounded up to
# the whole ps (534 and 498 ps at 1111 ps).
set request_inputs [get_ports {req*_valid req*_data[*]}]
set_input_delay {*}$core -max [expr {(600 * $period + 1249) / 1250}] $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max [expr {(560 * $period + 1249) / 1250}] [get_ports {req*_ready}]
set_output_delay {*}$core -min 0 [get_ports {req*_ready}]

# pull and grant, east
# The egress credit path and the traffic manager sit across the die and take
# 65% of the period each way, rounded up to a tenth of a ps.
set far_side [expr {(650 * $period + 99) / 100 / 10.0}]
set pull_inputs [get_ports {pull_valid pull_worker[*] pull_credit[*]}]
set grant_outputs [get_ports {pull_ready grant_valid grant_data[*]}]
set_input_delay {*}$core -max $far_side $pull_inputs

# pull hold from the block's reference
# The block's port budgets count from the mean arrival over the registers of
# both levels. With the slices as their timing views, that mean covers the
# top's own registers, which the tree clocks after the block's mean at the
# fast corner, so the pull inputs are held from SCHED_PULL_HOLD_PS earlier
# there: 60 ps in the 800 MHz grade (43 ps measured in release 1.1), and the
# grade's own figure from its flat timing (Budgets, "Port budgets"), which the
# build exports and sign-off's functional mode sets. In a flat session the
# mean already covers both levels.
set pull_hold_early 0
foreach slice [get_cells -quiet u_slice*] {
  if {![get_property $slice is_hierarchical]} {
    set pull_hold_early [expr {[info exists ::env(SCHED_PULL_HOLD_PS)] ? $::env(SCHED_PULL_HOLD_PS) : 60}]
  }
}
set_input_delay {*}$core -min [expr {-$pull_hold_early}] $pull_inputs

set_output_delay {*}$core -max $far_side $grant_outputs
set_output_delay {*}$core -min 0 $grant_outputs

# register port, south
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$management -max 4000 $register_inputs
set_input_delay {*}$management -min 0 $register_inputs
set_output_delay {*}$management -max 4000 $register_outputs
set_output_delay {*}$management -min 0 $register_outputs

# resets
# Both resets are asynchronous to every clock and enter through two-flop
# synchronizers. Each is bounded to one core period to its first stage, and
# its hold check is cut. The input delay of 0 only gives the timer a start for
# that bound.
set reset_inputs [get_ports {rst_n mgmt_rst_n}]
set_input_delay -clock clk 0 $reset_inputs
set_max_delay $period -from $reset_inputs -ignore_clock_latency
set_false_path -hold -from $reset_inputs

# scan
# Chains 0 to 18 shift on clk and chain 19 on mgmt_clk. The ports are static in
# this mode and get half the period each way.
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set half_period [expr {(500 * $period + 99) / 100 / 10.0}]
set_input_delay {*}$core -max $half_period $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $half_period $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$management -max 5000 [get_ports {scan_in[19]}]
set_input_delay {*}$management -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$management -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$management -min 0 [get_ports {scan_out[19]}]
