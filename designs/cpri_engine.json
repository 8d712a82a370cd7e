{
  "top": "cpri_engine",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axil_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "lane0_clk", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "lane1_clk", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "lane2_clk", "period_ns": 2.712, "target_ns": 2.712},
    {"port": "lane3_clk", "period_ns": 2.712, "target_ns": 2.712}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false},
    {"port": "lane0_rst_n", "active": "low", "sync": false},
    {"port": "lane1_rst_n", "active": "low", "sync": false},
    {"port": "lane2_rst_n", "active": "low", "sync": false},
    {"port": "lane3_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cpri_engine_tb",
    "files": ["tb/cpri_tb_pkg.sv", "tb/cpri_engine_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=reset_core", "+test=reset_axil", "+test=reset_lane", "+test=relink", "+test=rtd", "+test=cm_vendor", "+test=map_errors", "+test=loopback_prbs", "+test=contention", "+test=streams", "+test=regs"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/cpri_tb_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_64x28", "cpri_port"],
  "platform": "asap7",
  "flow": {"config": "flow/cpri_engine.mk", "sdc": ["constraints/cpri_engine.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
