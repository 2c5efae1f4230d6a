include = "signoff/npa_top.limits.toml"
design = "designs/npa_top.json"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[coverage.exclude]]
module = "npa_rst_sync"
text = ["scan_mode ? rst_n_in"]
reason = "scan_mode is a test input held low in every functional run; the synchronizer bypass serves scan test only, which the scan shift simulation covers"
