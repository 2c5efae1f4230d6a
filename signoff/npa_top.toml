include = "signoff/npa_top.limits.toml"
design = "designs/npa_top.json"

[files]
synth = "build/synth/npa_top/netlist.v"
def = "build/flow/results/asap7/npa_top/base/6_final.def"
gds = "build/flow/results/asap7/npa_top/base/6_final.gds"

# Targets of the area and power recovery, against release 1.1's clean build
# (46,768 placed cells; 522.12 mW for the engine): the engine's routed design
# cells at most 406,000, the top at 46,000 and four slices at 90,000 (tie cells
# included), and the engine's power at the workload at least 10% lower.
[[goal]]
figure = "placed_cells"
max = 46000

[[goal]]
figure = "power_mw"
max = 470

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
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_reg_sync.stages", "u_core_rst_sync.stages"]
modes = ["func"]
reason = "asynchronous reset pin; it asserts at once and is released through a three-stage synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_rst_core_sync.stages", "u_reg_rst_sync.stages"]
modes = ["func"]
reason = "asynchronous reset pin; it asserts at once and is released through a three-stage synchronizer in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_level", "u_regs.request_level"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_we", "u_regs.held_addr", "u_regs.held_wdata"]
to = ["u_regs.op_we", "u_regs.op_addr", "u_regs.op_wdata"]
reason = "held while the request level is high; the core takes them only on accepting the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.result_data"]
to = ["u_regs.reg_rdata"]
reason = "held by the core until the request falls; the register side takes it only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["func"]
reason = "reset assertion: the pin clears its synchronizers at once, so their last stage passes the assertion to the synchronous resets of every flop behind them; the reset lasts at least 64 core_clk cycles, so every flop settles into reset, and the release is synchronous"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[coverage.exclude]]
module = "npa_rst_sync"
text = ["scan_mode ? rst_n_in"]
reason = "scan_mode is a test input held low in every functional run; the synchronizer bypass serves scan test only, which the scan shift simulation covers"
