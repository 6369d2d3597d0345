include = "signoff/wrw_lane.limits.toml"
design = "designs/wrw_lane.json"

[files]
synth = "build/wrw_lane/synth.v"
def = "build/wrw_lane/final.def"
gds = "build/wrw_lane/final.gds"

# MEMORIES
# Our own models carry the pin names of the LEF views. The kit's register-file models have other ports.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# The top bench runs the whole walker, so the reorder's memories need their model here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/wrw_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mode_bist.sdc", "constraints/wrw_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/wrw_lane.sdc"]

# PARTITION BUDGETS
# The scan ports run straight to the top's south pins. Outputs keep 72% of the period outside for the wire from
# the farthest lane, and an input from a chip pin may change 5 ps before the mean arrival.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "bist"]
input_ns = [-0.005, 0.666]
output_ns = [0.0, 0.685]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [-0.005, 3.500]
output_ns = [0.0, 3.600]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Every other crossing runs flop to flop through the top, which keeps 70% of the period outside each port.
[[timing.port]]
name = "*"
input_pct = [0, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
