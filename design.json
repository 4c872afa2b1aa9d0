{
  "top": "rusizi_bpr",
  "files": [
    "rtl/bpr_pkg.sv",
    "rtl/bpr_sync.sv",
    "rtl/bpr_replica.sv",
    "rtl/bpr_clock_gate.sv",
    "rtl/bpr_sram.sv",
    "rtl/bpr_fill.sv",
    "rtl/bpr_ring.sv",
    "rtl/bpr_interp.sv",
    "rtl/bpr_residual.sv",
    "rtl/bpr_satd.sv",
    "rtl/bpr_cost.sv",
    "rtl/bpr_seq.sv",
    "rtl/rusizi_bpr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bpr_tb",
    "files": [
      "tb/bpr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_reset",
      "+test=transfer_reset",
      "+test=ring_writes",
      "+test=phase",
      "+test=powerup +verilator+rand+reset+1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bpr_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rusizi_bpr_func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles_share",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
