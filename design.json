{
  "top": "dowitcher",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_1p_256x48.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/chip_port.sv",
    "rtl/slot_buffer.sv",
    "rtl/ring_port.sv",
    "rtl/config_registers.sv",
    "rtl/slot_sequencer.sv",
    "rtl/midamble_estimator.sv",
    "rtl/detector.sv",
    "rtl/remodulator.sv",
    "rtl/engine_round_shift.sv",
    "rtl/engine_forget_factor.sv",
    "rtl/engine_reciprocal.sv",
    "rtl/rls_engine.sv",
    "rtl/error_combiner.sv",
    "rtl/record_merge.sv",
    "rtl/dowitcher.sv"
  ],
  "inc": [
    "model"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.1035,
      "target_ns": 6.1035
    },
    {
      "port": "clk_ring",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dowitcher_tb",
    "files": [
      "tb/models/RM_IHPSG13_1P_256x48_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv",
      "tb/models/sg13g2_slgcp_1.sv",
      "model/dowitcher_model_pkg.sv",
      "tb/dowitcher_tb_pkg.sv",
      "tb/dowitcher_tb.sv"
    ],
    "inc": [
      "model"
    ],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=passthrough +seed=2",
      "+test=records +seed=3",
      "+test=resets_alone +seed=4",
      "+test=resets_min +seed=5",
      "+test=commit +seed=6",
      "+test=carrier +seed=7",
      "+test=pages +seed=8",
      "+test=fields +seed=9",
      "+test=modes +seed=10",
      "+test=convergence +seed=11",
      "+test=exponent_deep +seed=17"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dowitcher_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
