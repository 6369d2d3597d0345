include = "signoff/wrw_reorder.limits.toml"
design = "designs/wrw_reorder.json"

[files]
synth = "build/wrw_reorder/synth.v"
def = "build/wrw_reorder/final.def"
gds = "build/wrw_reorder/final.gds"

# MEMORIES
# Our own models carry the pin names of the LEF views. The kit's register-file models have other ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# The top bench runs the whole walker, so the lanes' memories need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/wrw_reorder.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mode_bist.sdc", "constraints/wrw_reorder.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/wrw_reorder.sdc"]

# PARTITION BUDGETS
# The WQE port runs straight to the top's east pins. It takes the top's budget and 90 ps for the top's port
# buffer, channel wire and the offset of the top's reference register. A chip input may change before the mean
# arrival, and a chip output must hold past it, so the minimum delays are below 0. The first entry that matches a
# port binds.
[[timing.port]]
name = ["wqe_*"]
modes = ["func", "bist"]
input_ns = [-0.015, 0.520]
output_ns = [-0.010, 0.520]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["wqe_*"]
modes = ["shift"]
input_ns = [-0.015, 1.090]
output_ns = [-0.010, 1.090]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The scan ports run straight to the top's south pins. Outputs keep 72% of the period outside for the wire from
# the farthest lane.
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

# The reorder's clock gates take scan_en as their test enable, so its test_mode input has no load. The port
# stays, so that every partition has the same scan ports.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reorder's clock gates take scan_en as their test enable, so test_mode opens none of them; the port keeps the scan ports alike in every partition"
