{
  "top": "jfr_slice",
  "files": [
    "rtl/jfr_pkg.sv",
    "rtl/jfr_accept_queue.sv",
    "rtl/jfr_axi_slave.sv",
    "rtl/jfr_bc_timing.sv",
    "rtl/jfr_clock_gate.sv",
    "rtl/jfr_config_shadow.sv",
    "rtl/jfr_crc32.sv",
    "rtl/jfr_derandomizer.sv",
    "rtl/jfr_fragment_builder.sv",
    "rtl/jfr_jet_history.sv",
    "rtl/jfr_jet_output.sv",
    "rtl/jfr_latency_ring.sv",
    "rtl/jfr_local_max.sv",
    "rtl/jfr_readout.sv",
    "rtl/jfr_register_file.sv",
    "rtl/jfr_registers.sv",
    "rtl/jfr_reset_sync.sv",
    "rtl/jfr_slice.sv",
    "rtl/jfr_sort_top8.sv",
    "rtl/jfr_sram_256x64.sv",
    "rtl/jfr_tower_input.sv",
    "rtl/jfr_trigger.sv",
    "rtl/jfr_window_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "axi_clk",
      "period_ns": 12.474,
      "target_ns": 12.474
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jfr_slice_tb",
    "files": [
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
      "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
      "tb/models/sg13g2_slgcp_1.sv",
      "tb/jfr_slice_tb_pkg.sv",
      "tb/jfr_slice_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=burst_latency",
      "+test=late_accept",
      "+test=backpressure",
      "+test=phase",
      "+test=suppression_switch",
      "+test=edges",
      "+test=resets",
      "+test=registers",
      "+test=review_cases",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/jfr_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jfr_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_jet_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
