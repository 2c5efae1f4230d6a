include = "signoff/npa_top.limits.toml"
design = "designs/npa_top.json"

[files]
synth = "build/synth/npa_top/netlist.v"
def = "build/flow/results/asap7/npa_top/base/6_final.def"
gds = "build/flow/results/asap7/npa_top/base/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "npa_slice"
lef = "build/flow/views/npa_slice/npa_slice.lef"
gds = "build/flow/results/asap7/npa_slice/base/6_final.gds"
lib = { slow = "build/flow/views/npa_slice/npa_slice_slow.lib", typical = "build/flow/views/npa_slice/npa_slice_typical.lib", fast = "build/flow/views/npa_slice/npa_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/npa_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_top_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each with its own synchronizer in both clock domains"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "npa_rst_sync"
text = ["scan_mode ? rst_n_in"]
reason = "scan_mode is a test input held low in every functional run; the synchronizer bypass serves scan test only, which the scan shift simulation covers"
