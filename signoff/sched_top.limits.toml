kind = "block"
kit = "asap7"
cells = 22000                      # twice the estimate of 11,000, slices excluded

[limits]
ir_drop_pct = 2.0                  # share of 3% per rail, slice 1%

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # power mesh on M8 and M9

[power]
macro_mw.fakeram7_2048x39 = 6.0    # worker table, estimate at 800 MHz
macro_mw.fakeram_256x64 = 4.0      # grant counters

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs

# core clock at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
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

# request ports, west
[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.560]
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
min = 400.0

[[goal]]
figure = "bench_grant_mps"
min = 400.0

# pull to grant without contention
[[goal]]
figure = "bench_pull_to_grant_cycles"
max = 12

# outline at RTL freeze: 318.17 x 413.64 um, 1.3:1 around the slice column
[[goal]]
figure = "die_area_um2"
max = 131800.0
