{
  "top": "jfr_slice",
  "files": [
    "build/metal/pileup/rtl/jfr_pkg.sv",
    "build/metal/pileup/rtl/jfr_accept_queue.sv",
    "build/metal/pileup/rtl/jfr_axi_slave.sv",
    "build/metal/pileup/rtl/jfr_bc_timing.sv",
    "build/metal/pileup/rtl/jfr_clock_gate.sv",
    "build/metal/pileup/rtl/jfr_config_shadow.sv",
    "build/metal/pileup/rtl/jfr_crc32.sv",
    "build/metal/pileup/rtl/jfr_derandomizer.sv",
    "build/metal/pileup/rtl/jfr_fragment_builder.sv",
    "build/metal/pileup/rtl/jfr_jet_history.sv",
    "build/metal/pileup/rtl/jfr_jet_output.sv",
    "build/metal/pileup/rtl/jfr_latency_ring.sv",
    "build/metal/pileup/rtl/jfr_local_max.sv",
    "build/metal/pileup/rtl/jfr_readout.sv",
    "build/metal/pileup/rtl/jfr_register_file.sv",
    "build/metal/pileup/rtl/jfr_registers.sv",
    "build/metal/pileup/rtl/jfr_reset_sync.sv",
    "build/metal/pileup/rtl/jfr_slice.sv",
    "build/metal/pileup/rtl/jfr_sort_top8.sv",
    "build/metal/pileup/rtl/jfr_sram_256x64.sv",
    "build/metal/pileup/rtl/jfr_tower_input.sv",
    "build/metal/pileup/rtl/jfr_trigger.sv",
    "build/metal/pileup/rtl/jfr_window_sum.sv"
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
      "build/metal/pileup/tb/models/sg13g2_slgcp_1.sv",
      "build/metal/pileup/tb/jfr_slice_tb_pkg.sv",
      "build/metal/pileup/tb/jfr_slice_tb.sv"
    ],
    "inc": [
      "build/metal/pileup/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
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
      "+test=random +seed=2",
      "+test=pileup,clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/metal/pileup/model/jfr_model.py",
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
