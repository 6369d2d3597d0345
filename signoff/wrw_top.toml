include = ["signoff/wrw_top.limits.toml", "flow/top/bump_map.toml"]
design = "design.json"
patience = 2                       # drc, lvs and power of the top cover the whole die

[files]
synth = "build/wrw_top/synth.v"
def = "build/wrw_top/final.def"
gds = "build/wrw_top/final.gds"

# MEMORIES
# They sit inside the partitions, whose RTL the top bench runs. Our own models carry the pin names of the LEF
# views, and the kit's register-file models have other ports.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# PARTITIONS
[[macro]]
name = "wrw_lane"
lef = "build/wrw_lane/wrw_lane.lef"
gds = "build/wrw_lane/final.gds"
lib = { slow = "build/wrw_lane/wrw_lane_slow.lib", typical = "build/wrw_lane/wrw_lane_typical.lib", fast = "build/wrw_lane/wrw_lane_fast.lib" }

[[macro]]
name = "wrw_reorder"
lef = "build/wrw_reorder/wrw_reorder.lef"
gds = "build/wrw_reorder/final.gds"
lib = { slow = "build/wrw_reorder/wrw_reorder_slow.lib", typical = "build/wrw_reorder/wrw_reorder_typical.lib", fast = "build/wrw_reorder/wrw_reorder_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mode_func.sdc", "constraints/wrw_top.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/mode_bist.sdc", "constraints/wrw_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mode_shift.sdc", "constraints/wrw_top.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through the three-flop synchronizer u_reset_sync"

# Test modes take an entry of their own, as a reset bypass for test would change the structure there.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["bist", "shift"]
reason = "core reset pin in BIST and scan shift, released through u_reset_sync as in functional mode"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which clears the TAP flops directly; the controller holds Test-Logic-Reset while tms is high, so its release needs no synchronizer"

# TCK AND CLK HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_bist_ctl.u_request_sync.data_out"]
reason = "BIST start request into clk and its acknowledge back into tck, four-phase levels"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist_ctl.status_request", "u_tap.u_status_sync.data_out"]
reason = "status request into tck and its acknowledge back into clk, four-phase levels"

[[crossing]]
scheme = "qualified"
from = ["u_bist_ctl.status_held"]
to = ["u_tap.status_shadow"]
reason = "BIST status word, held on clk while status_request is high and loaded into tck when the synchronized request is seen"
