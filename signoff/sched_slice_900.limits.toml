kind = "block"
kit = "asap7"
cells = 42000                      # twice the estimate of 21,000

[limits]
ir_drop_pct = 1.0                  # share of 3% per rail, top 2%

[routing]
top_layer = "M6"                   # signals on M1 to M6
top_supply_layer = "M6"            # supply pins on M6

[power]
macro_mw.fakeram_256x128 = 6.75    # payload, 800 MHz estimate scaled to 900 MHz
macro_mw.fakeram7_256x32 = 3.375   # link
macro_mw.fakeram7_256x34 = 3.375   # bucket table

# core clock at SS, 900 MHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.010, 0.040]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# one enqueue every two cycles
[[goal]]
figure = "bench_enqueue_mps"
min = 450.0

# the 800 MHz slice's outline at RTL freeze: 177.66 x 92.07 um, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 16400.0
