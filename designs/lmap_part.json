{
  "top": "lmap_part",
  "files": ["rtl/common/*.sv", "rtl/part/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.518, "target_ns": 7.518}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "lmap_tb",
    "files": ["rtl/top/*.sv", "tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "instance": "dut.u_part0",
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
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lmap_part/config.mk", "sdc": ["constraints/lmap_part/func.sdc"]},
  "goal": {"figure": "bench_trib_in_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
