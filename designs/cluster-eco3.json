{
  "top": "npe_cluster",
  "files": [
    "build/cluster-eco3/src/rtl/npe_pkg.sv",
    "build/cluster-eco3/src/rtl/npe_apb_slave.sv",
    "build/cluster-eco3/src/rtl/npe_barrier.sv",
    "build/cluster-eco3/src/rtl/npe_clock_gate.sv",
    "build/cluster-eco3/src/rtl/npe_cluster.sv",
    "build/cluster-eco3/src/rtl/npe_core_regs.sv",
    "build/cluster-eco3/src/rtl/npe_delivery.sv",
    "build/cluster-eco3/src/rtl/npe_egress.sv",
    "build/cluster-eco3/src/rtl/npe_ingress.sv",
    "build/cluster-eco3/src/rtl/npe_lane.sv",
    "build/cluster-eco3/src/rtl/npe_lane_queue.sv",
    "build/cluster-eco3/src/rtl/npe_neuron.sv",
    "build/cluster-eco3/src/rtl/npe_sram_ring.sv",
    "build/cluster-eco3/src/rtl/npe_sram_state.sv",
    "build/cluster-eco3/src/rtl/npe_sram_table.sv",
    "build/cluster-eco3/src/rtl/npe_station.sv",
    "build/cluster-eco3/src/rtl/npe_sync.sv",
    "build/cluster-eco3/src/rtl/npe_tile.sv",
    "build/cluster-eco3/src/rtl/npe_tile_cfg.sv",
    "build/cluster-eco3/src/rtl/npe_tile_queue.sv",
    "build/cluster-eco3/src/rtl/npe_tile_spikes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "npe_cluster_tb",
    "files": [
      "build/cluster-eco3/src/model/npe_model.sv",
      "build/cluster-eco3/src/tb/npe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=saturation",
      "+test=late_events",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=apb_protocol",
      "+test=backpressure",
      "+test=hazards",
      "+test=uneven_beats",
      "+test=window_rules",
      "+test=latency,drops_restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/npe_model.sv",
  "macros": [
    "npe_tile",
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "flow/constraints/cluster_func.sdc",
      "flow/constraints/cluster_shift.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "System-on-Chip Architectures for Event-Driven Computing"
    ]
  }
}
