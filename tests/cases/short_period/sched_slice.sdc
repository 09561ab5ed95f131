# the core clock at 600 ps, which no register-to-register path of the slice meets
create_clock -name clk -period 600 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
