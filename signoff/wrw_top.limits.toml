kind = "block"
kit = "asap7"
cells = 40000                      # twice the top's own estimate of 20,000

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; partitions hold 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.952                  # 1.05 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0                    # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["func", "bist", "shift"]
period_ns = 20.0                   # TCK up to 50 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.030]

# PORTS, FUNCTIONAL AND BIST
[[timing.port]]
name = ["cpl_*", "rreq_*"]         # DMA completion in and read request out, west edge
modes = ["func", "bist"]
input_ns = [0.0, 0.620]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["db_*"]                    # doorbell and configuration channel, north edge
modes = ["func", "bist"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["wqe_*"]                   # WQE port to segmentation, east edge
modes = ["func", "bist"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.430]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["cpl_*", "rreq_*", "db_*", "wqe_*"]
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# PORTS, TEST AND SCAN, SOUTH EDGE
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "bist", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist", "shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# CLOCK AND RESET PINS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# GOALS FROM THE TOP BENCH
[[goal]]
figure = "bench_wqe_per_kcycle"    # 4 x 64 WQEs per 512-cycle round trip
min = 500

[[goal]]
figure = "bench_chase_loop_cycles"
max = 12

[[goal]]
figure = "bench_bist_cycles"
max = 6000

# OUTLINE AT RTL FREEZE
# 2:1 outline from the partitions at their utilization, channels of at most 12 um, the west strip and the spine
[[goal]]
figure = "die_area_um2"
max = 123090
