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

# PORT BITS FIXED BY THE INTERFACE
[[allow]]
what = "constant_output"
names = [
  "rreq_data[0]", "rreq_data[1]", "rreq_data[2]", "rreq_data[3]", "rreq_data[4]", "rreq_data[5]",
  "rreq_data[83]", "rreq_data[84]", "rreq_data[85]", "rreq_data[86]", "rreq_data[87]", "rreq_data[88]",
  "rreq_data[89]", "rreq_data[90]", "rreq_data[91]", "rreq_data[92]", "rreq_data[93]", "rreq_data[94]",
  "rreq_data[95]",
]
reason = "a read request carries a 64-byte aligned address, so bits 5:0 are zero, and bits 95:83 are zero by the interface"

[[allow]]
what = "unread_input"
names = [
  "db_data[75]", "db_data[76]", "db_data[77]", "db_data[78]", "db_data[79]", "db_data[96]",
  "db_data[97]", "db_data[98]", "db_data[99]", "db_data[100]", "db_data[101]", "db_data[102]",
  "db_data[103]", "db_data[104]", "db_data[105]", "db_data[106]", "db_data[107]", "db_data[108]",
  "db_data[109]", "db_data[110]", "db_data[111]", "db_data[112]", "db_data[113]", "db_data[114]",
  "db_data[115]", "db_data[116]", "db_data[117]", "db_data[118]", "db_data[119]", "db_data[120]",
  "db_data[121]", "db_data[122]", "db_data[123]", "db_data[124]", "db_data[125]",
]
reason = "doorbell and configuration packets leave bits 79:75 and 125:96 unused, and the interface says they are ignored"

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
