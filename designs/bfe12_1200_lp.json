{
  "top": "bfe12_1200",
  "files": [
    "build/bfe12_1200_lp/src/rtl/bfe_sram.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_clock_gate.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_sync.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_reset_sync.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_lane.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_pair.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_ingress.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_resid.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_egress_slice.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_egress.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_core_cfg.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_revision.sv",
    "build/bfe12_1200_lp/src/rtl/bfe_regs.sv",
    "build/bfe12_1200_lp/src/rtl/bfe12_1200.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bfe_tb",
    "files": [
      "tb/models/fakeram7_256x256.sv",
      "build/bfe12_1200_lp/src/tb/bfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bfe12_1200_lp/src/tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=framing",
      "+test=regs",
      "+test=rewrite",
      "+test=stall",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=resets +seed=1",
      "+test=random +seed=1",
      "+test=local_disable",
      "+test=lane_disable"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bfe12_1200_lp/src/model/bfe_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chunk_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
