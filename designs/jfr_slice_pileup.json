{
  "top": "jfr_slice",
  "files": [
    "build/pileup/rtl/jfr_pkg.sv",
    "build/pileup/rtl/jfr_sram_256x64.sv",
    "build/pileup/rtl/jfr_clock_gate.sv",
    "build/pileup/rtl/jfr_reset_sync.sv",
    "build/pileup/rtl/jfr_*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 6.237, "target_ns": 6.237},
    {"port": "axi_clk", "period_ns": 12.474, "target_ns": 12.474}
  ],
  "reset": {"port": "core_reset_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_reset_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "jfr_slice_tb",
    "files": ["build/pileup/tb/jfr_slice_tb.sv"],
    "inc": ["build/pileup/tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/jfr_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/jfr_slice_func.sdc"]},
  "goal": {"figure": "bench_jet_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
