include = "signoff/npa_slice.limits.toml"
design = "designs/npa_slice.json"

[files]
synth = "build/synth/npa_slice/netlist.v"
def = "build/flow/results/asap7/npa_slice/base/6_final.def"
gds = "build/flow/results/asap7/npa_slice/base/6_final.gds"

# Targets of the area and power recovery, against release 1.1's clean build
# (107,960 placed cells, 119.16 mW): the engine's routed design cells at most
# 406,000, four slices at 90,000 and the top at 46,000 here (tie cells
# included), and the power at the workload at least 10% lower.
[[goal]]
figure = "placed_cells"
max = 90000

[[goal]]
figure = "power_mw"
max = 107

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/npa_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/npa_slice_shift.sdc"]

# Boundary budgets from the specification's 70/30 split of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 70]
output_pct = [0, 70]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["upd_data[120]", "upd_data[121]", "upd_data[122]", "upd_data[123]", "upd_data[124]", "upd_data[125]", "upd_data[126]", "upd_data[127]"]
reason = "the update beat carries at most three 40-bit values, so its top eight bits are zero in both beats"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the slice has no reset synchronizer to bypass; the port keeps the scan interface the same at both levels"
