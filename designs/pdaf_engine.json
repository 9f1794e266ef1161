{
  "top": "pdaf_engine",
  "files": [
    "rtl/pdaf_pkg.sv",
    "rtl/pdaf_sync.sv",
    "rtl/pdaf_reset_sync.sv",
    "rtl/pdaf_clock_gate.sv",
    "rtl/pdaf_sram_64x256.sv",
    "rtl/pdaf_sram_256x64.sv",
    "rtl/pdaf_sram_256x32.sv",
    "rtl/pdaf_sram_128x64.sv",
    "rtl/pdaf_ring_node.sv",
    "rtl/pdaf_sad_lane.sv",
    "rtl/pdaf_window_acc.sv",
    "rtl/pdaf_cost_port.sv",
    "rtl/pdaf_corr.sv",
    "rtl/pdaf_carry_save.sv",
    "rtl/pdaf_divider.sv",
    "rtl/pdaf_noise_weight.sv",
    "rtl/pdaf_result_fifo.sv",
    "rtl/pdaf_aligner.sv",
    "rtl/pdaf_window_stats.sv",
    "rtl/pdaf_fusion.sv",
    "rtl/pdaf_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pdaf_engine_tb",
    "files": [
      "tb/pdaf_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=ring",
      "+test=core_reset_odd",
      "+test=core_reset_even",
      "+test=ring_reset_odd",
      "+test=ring_reset_even",
      "+test=stall_inside",
      "+test=stall_outside",
      "+test=masks",
      "+test=flat"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pdaf_model.py",
  "macros": [
    "pdaf_corr",
    "fakeram7_64x256",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pdaf_engine/config.mk",
    "sdc": [
      "constraints/pdaf_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
