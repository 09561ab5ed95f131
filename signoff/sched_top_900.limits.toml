kind = "block"
kit = "asap7"
cells = 22000                      # twice the estimate of 11,000, slices excluded

[limits]
ir_drop_pct = 2.0                  # share of 3% per rail, slice 1%

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power mesh on M8 and M9

[power]
macro_mw.fakeram7_2048x39 = 6.75   # worker table, 800 MHz estimate scaled to 900 MHz
macro_mw.fakeram_256x64 = 4.5      # grant counters

[timing]
max_delay_ns = 1.111               # crossings and asynchronous inputs

# core clock at SS, 900 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

# management clock, asynchronous to clk
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# request ports, west: the 800 MHz budgets scaled to the period
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.533]
output_ns = [0.0, 0.498]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# pull and grant, east
[[timing.port]]
name = ["pull_*", "grant_*"]
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# register port, south
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets, scan, and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one enqueue every two cycles per slice, one grant every two cycles in all
[[goal]]
figure = "bench_enqueue_mps"
min = 450.0

[[goal]]
figure = "bench_grant_mps"
min = 450.0

# pull to grant without contention
[[goal]]
figure = "bench_pull_to_grant_cycles"
max = 12

# the 800 MHz top's outline at RTL freeze: 318.17 x 413.64 um
[[goal]]
figure = "die_area_um2"
max = 131800.0
