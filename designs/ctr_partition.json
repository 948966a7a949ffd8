{
  "top": "ctr_partition",
  "files": [
    "rtl/ctr_clock_gate.v",
    "rtl/ctr_sram_256x128.v",
    "rtl/ctr_leaf_line.v",
    "rtl/ctr_leaf_slots.v",
    "rtl/ctr_leaf_head_queue.v",
    "rtl/ctr_venue_leaf.v",
    "rtl/ctr_tree_node.v",
    "rtl/ctr_part_reset.v",
    "rtl/ctr_part_crossing.v",
    "rtl/ctr_part_recovery.v",
    "rtl/ctr_part_late.v",
    "rtl/ctr_part_ring.v",
    "rtl/ctr_part_events.v",
    "rtl/ctr_partition.v"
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
    "top": "ctr_top_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "rtl/ctr_sync.v",
      "rtl/ctr_reset_sync.v",
      "rtl/ctr_hub_reset.v",
      "rtl/ctr_hub_input_queue.v",
      "rtl/ctr_hub_time_base.v",
      "rtl/ctr_hub_recovery.v",
      "rtl/ctr_hub_late_merge.v",
      "rtl/ctr_hub_output.v",
      "rtl/ctr_hub_counters.v",
      "rtl/ctr_hub_ring_stop.v",
      "rtl/ctr_hub_ring_launch.v",
      "rtl/ctr_hub_ring_master.v",
      "rtl/ctr_hub.v",
      "rtl/ctr_top.v",
      "tb/ctr_tb_pkg.sv",
      "tb/ctr_model_pkg.sv",
      "tb/ctr_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_partition_nw",
    "plusargs": [
      "+test=workload",
      "+test=idle_latency",
      "+test=ab_skew",
      "+test=gaps",
      "+test=overflow",
      "+test=bursts",
      "+test=backpressure",
      "+test=ring",
      "+test=resets_core",
      "+test=resets_ring",
      "+test=review",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ctr_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ctr_partition/config.mk",
    "sdc": [
      "constraints/ctr_partition/ctr_partition.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
