{
  "top": "viq_tile",
  "files": [
    "build/eco/scan_quiet/rtl/viq_pkg.sv",
    "build/eco/scan_quiet/rtl/viq_clock_gate.sv",
    "build/eco/scan_quiet/rtl/viq_wakeup_compare.sv",
    "build/eco/scan_quiet/rtl/viq_select.sv",
    "build/eco/scan_quiet/rtl/viq_entry_array.sv",
    "build/eco/scan_quiet/rtl/viq_tile.sv"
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
      "build/eco/scan_quiet/rtl/viq_sync.sv",
      "build/eco/scan_quiet/rtl/viq_reset_sync.sv",
      "build/eco/scan_quiet/rtl/viq_scoreboard.sv",
      "build/eco/scan_quiet/rtl/viq_wakeup_dist.sv",
      "build/eco/scan_quiet/rtl/viq_column.sv",
      "build/eco/scan_quiet/rtl/viq_dispatch.sv",
      "build/eco/scan_quiet/rtl/viq_ring.sv",
      "build/eco/scan_quiet/rtl/viq_cluster.sv",
      "build/eco/scan_quiet/model/viq_model_pkg.sv",
      "build/eco/scan_quiet/tb/viq_stimulus_pkg.sv",
      "build/eco/scan_quiet/tb/viq_tb.sv"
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
      "+test=config+reset_ring_read",
      "+test=core_reset+reset_payload",
      "+test=ring_reset+scan_quiet",
      "+test=reset_sweep",
      "+test=status",
      "+test=random +seed=7"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/scan_quiet/model/viq_model_pkg.sv",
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
