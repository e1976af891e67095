{
  "top": "cram_top",
  "files": [
    "build/b0/src/rtl/cram_alloc_register.v",
    "build/b0/src/rtl/cram_alloc_prefix.v",
    "build/b0/src/rtl/cram_alloc_update_queue.v",
    "build/b0/src/rtl/cram_alloc.v",
    "build/b0/src/rtl/cram_clock_gate.v",
    "build/b0/src/rtl/cram_sram.v",
    "build/b0/src/rtl/cram_replica_spare.v",
    "build/b0/src/rtl/cram_replica.v",
    "build/b0/src/rtl/cram_sync.v",
    "build/b0/src/rtl/cram_ring_node.v",
    "build/b0/src/rtl/cram_merge_lower.v",
    "build/b0/src/rtl/cram_merge_upper.v",
    "build/b0/src/rtl/cram_top.v"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cram_tb",
    "files": [
      "build/b0/src/model/cram_ref.sv",
      "build/b0/src/tb/cram_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ordering",
      "+test=replay",
      "+test=stream",
      "+test=hold",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=refill",
      "+test=b0"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/b0/src/model/cram_ref.sv",
  "macros": [
    "fakeram_256x128",
    "cram_alloc",
    "cram_replica"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cram_top/config.mk",
    "sdc": [
      "constraints/cram_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_return_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
