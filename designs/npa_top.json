{
  "top": "npa_top",
  "files": [
    "rtl/npa_pkg.sv",
    "rtl/npa_sync.sv",
    "rtl/npa_rst_sync.sv",
    "rtl/npa_clk_gate.sv",
    "rtl/npa_sram_256x32.sv",
    "rtl/npa_sram_256x64.sv",
    "rtl/npa_bufrd.sv",
    "rtl/npa_recon.sv",
    "rtl/npa_lane.sv",
    "rtl/npa_acc.sv",
    "rtl/npa_slice.sv",
    "rtl/npa_smp_in.sv",
    "rtl/npa_sd_in.sv",
    "rtl/npa_seq.sv",
    "rtl/npa_avg.sv",
    "rtl/npa_tapstore.sv",
    "rtl/npa_regs.sv",
    "rtl/npa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.714, "target_ns": 0.714},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "npa_tb",
    "files": [
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/npa_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_min +seed=3",
      "+test=backpressure +seed=4",
      "+test=detector",
      "+test=registers",
      "+test=case +case=edges",
      "+test=case +case=saturate",
      "+test=case +case=inplace",
      "+test=case +case=smallshift",
      "+test=case +case=random1 +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npa_model.py",
  "macros": [
    {"name": "fakeram7_256x32", "model": ["tb/models/fakeram7_256x32.sv"]},
    {"name": "fakeram_256x64", "model": ["tb/models/fakeram_256x64.sv"]},
    {"name": "npa_slice"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/npa_top_func.sdc"]},
  "goal": {"figure": "pass_lane_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
