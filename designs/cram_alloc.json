{
  "top": "cram_alloc",
  "files": [
    "rtl/cram_alloc_register.v",
    "rtl/cram_alloc_prefix.v",
    "rtl/cram_alloc_update_queue.v",
    "rtl/cram_alloc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cram_tb",
    "files": [
      "rtl/cram_clock_gate.v",
      "rtl/cram_sram.v",
      "rtl/cram_replica_spare.v",
      "rtl/cram_replica.v",
      "rtl/cram_sync.v",
      "rtl/cram_ring_node.v",
      "rtl/cram_merge_lower.v",
      "rtl/cram_merge_upper.v",
      "rtl/cram_top.v",
      "model/cram_ref.sv",
      "tb/cram_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_alloc",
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
      "+test=refill"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cram_ref.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cram_alloc/config.mk",
    "sdc": [
      "constraints/cram_alloc.func.sdc"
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
