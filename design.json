{
  "top": "npe_cluster",
  "files": [
    "rtl/npe_pkg.sv",
    "rtl/npe_apb_slave.sv",
    "rtl/npe_barrier.sv",
    "rtl/npe_clock_gate.sv",
    "rtl/npe_cluster.sv",
    "rtl/npe_core_regs.sv",
    "rtl/npe_delivery.sv",
    "rtl/npe_egress.sv",
    "rtl/npe_ingress.sv",
    "rtl/npe_lane.sv",
    "rtl/npe_lane_queue.sv",
    "rtl/npe_neuron.sv",
    "rtl/npe_sram_ring.sv",
    "rtl/npe_sram_state.sv",
    "rtl/npe_sram_table.sv",
    "rtl/npe_station.sv",
    "rtl/npe_sync.sv",
    "rtl/npe_tile.sv",
    "rtl/npe_tile_cfg.sv",
    "rtl/npe_tile_queue.sv",
    "rtl/npe_tile_spikes.sv"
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
      "model/npe_model.sv",
      "tb/npe_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=workload",
      "+test=saturation",
      "+test=late_events",
      "+test=core_reset,reset_ports",
      "+test=apb_reset,apb_ready_reset,apb_reset_drops",
      "+test=apb_protocol",
      "+test=backpressure,spike_drain",
      "+test=hazards,ring_wait",
      "+test=uneven_beats",
      "+test=window_rules",
      "+test=latency,drops_restart,lane_cadence"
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
