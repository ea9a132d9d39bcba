{
  "top": "lmap_top",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "aclk", "period_ns": 15.036, "target_ns": 15.036},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "aresetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lmap_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": {
      "test=workload": "+test=workload +verilator+error+limit+1000",
      "test=e3": "+test=e3 +verilator+error+limit+1000",
      "test=e4": "+test=e4 +verilator+error+limit+1000",
      "test=mixed": "+test=mixed +verilator+error+limit+1000",
      "test=ramp": "+test=ramp +filter_engines=1 +verilator+error+limit+1000",
      "test=drift": "+test=drift +verilator+error+limit+1000",
      "test=reset_core": "+test=reset_core +verilator+error+limit+1000",
      "test=reset_axi": "+test=reset_axi +verilator+error+limit+1000",
      "test=reset_tap": "+test=reset_tap +verilator+error+limit+1000",
      "test=reset_all": "+test=reset_all +verilator+error+limit+1000",
      "test=mbist": "+test=mbist +verilator+error+limit+1000",
      "test=registers": "+test=registers +verilator+error+limit+1000"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/lmap_model",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "lmap_part"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lmap_top/config.mk", "sdc": ["constraints/lmap_top/func.sdc"]},
  "goal": {"figure": "bench_trib_in_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
