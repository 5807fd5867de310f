{
  "top": "noc_cluster",
  "files": [
    "rtl/noc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/synchronizer_clear.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/tile_*.sv",
    "rtl/noc_tile.sv",
    "rtl/cluster_*.sv",
    "rtl/noc_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noc_cluster_tb",
    "files": [
      "tb/cluster_bench_pkg.sv",
      "tb/cluster_ahb_master.sv",
      "tb/noc_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 25,
    "plusargs": [
      "+test=workload",
      "+test=aligned",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=core_reset_ahb",
      "+test=first_access",
      "+test=ahb_errors",
      "+test=stale_ack",
      "+test=frame_start",
      "+test=test_mode",
      "+test=held_core_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/noc_model.py",
  "macros": [
    "noc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/noc_cluster/config.mk",
    "sdc": [
      "constraints/noc_cluster.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_flits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
