kind = "block"
kit = "asap7"
cells = 110000                     # twice the lane's estimate of 55,000

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.5      # estimate, the model has no power
macro_mw.fakeregfile_64x64 = 2.0   # estimate, the model has no power

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

# OUTLINE AT RTL FREEZE
# the lane's die at 62% utilization
[[goal]]
figure = "die_area_um2"
max = 19661
