# core clock
# The period is the grade's: the build exports SCHED_PERIOD_PS, and sign-off
# sets it in each mode of a grade's configuration. Without it, this is the
# 800 MHz grade. Every budget below follows from it.
set period [expr {[info exists ::env(SCHED_PERIOD_PS)] ? $::env(SCHED_PERIOD_PS) : 1250}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram macros have a typical view only
set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x34}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_delay $typical_only
set_timing_derate -late 1.10 -cell_check $typical_only

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west edge, request port
# The top gives its pins 600 ps in and 560 ps out at 1250 ps, scaled to the
# period and rounded up to the whole ps (533 and 498 ps at 1111 ps). Another
# 40 ps, which do not scale, cover the port buffer and wire between the top's
# pins and the slice.
set request_in [expr {(600 * $period + 1249) / 1250 + 40}]
set request_out [expr {(560 * $period + 1249) / 1250 + 40}]
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$outside -max $request_in $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max $request_out [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# east edge, dequeue, response, summary and status
# The slice keeps 30% of the period (375 ps at 1250, 333 ps at 1111) of each
# path to or from the top's flops, and the top has the other 70% (875 and
# 778 ps) for the crossing, rounded up to a tenth of a ps.
set crossing [expr {(700 * $period + 99) / 100 / 10.0}]
set east_inputs [get_ports {deq_slot deq_valid deq_service[*] deq_key[*] stat_inject[*] stat_inject_bits[*] rst_n}]
set east_outputs [get_ports {resp_* sum_* stat_occupancy[*] stat_corrected stat_uncorrectable stat_parity}]
set_input_delay {*}$outside -max $crossing $east_inputs
set_input_delay {*}$outside -min 0 $east_inputs
set_output_delay {*}$outside -max $crossing $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# scan
# scan_en stays free in this mode so that shift paths get hold repair. Scan
# ports are static in operation and get half the period.
set half_period [expr {(500 * $period + 99) / 100 / 10.0}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $half_period $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
