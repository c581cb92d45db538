{
  "top": "viq_tile",
  "files": [
    "rtl/viq_pkg.sv",
    "rtl/viq_clock_gate.sv",
    "rtl/viq_wakeup_compare.sv",
    "rtl/viq_select.sv",
    "rtl/viq_entry_array.sv",
    "rtl/viq_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "viq_tb",
    "files": [
      "rtl/viq_sync.sv",
      "rtl/viq_reset_sync.sv",
      "rtl/viq_scoreboard.sv",
      "rtl/viq_wakeup_dist.sv",
      "rtl/viq_column.sv",
      "rtl/viq_dispatch.sv",
      "rtl/viq_ring.sv",
      "rtl/viq_cluster.sv",
      "model/viq_model_pkg.sv",
      "tb/viq_stimulus_pkg.sv",
      "tb/viq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=latency",
      "+test=wakeup",
      "+test=operands",
      "+test=flush",
      "+test=config",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_sweep",
      "+test=status",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/viq_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/viq_tile/config.mk",
    "sdc": [
      "flow/viq_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_segments_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
