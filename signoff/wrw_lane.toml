include = ["signoff/wrw_lane.limits.toml", "build/wrw_lane/eco_write_word_frozen.toml"]
design = "designs/wrw_lane.json"

[files]
synth = "build/wrw_lane/synth.v"
def = "build/wrw_lane/final.def"
gds = "build/wrw_lane/final.gds"

# RELEASE 1.2
# The lane is release 1.1's lane, rebuilt by make (release 1.0 from its commit, then release 1.1's ECO stage),
# with review finding D4 applied by this release's ECO stage. The registers of the unused write-word bits and
# every cell that served only them are removed, so the cells that stay keep their places and the clock tree
# keeps its cells, with the removed cells, which the ECO stage lists in the included file, excepted. Wires
# change on the partition's own layers (M1 to M6), so only the layers above them stay as they were.
[frozen]
start = "build/wrw_lane/eco_unbind.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V6", "M7", "V7", "M8", "V8", "M9"]
reason = "review finding D4: the write word's bits 63:7, their enable gates, inverters and hold buffers are removed, the collar inputs tied, and the scan chains stitched around them"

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
