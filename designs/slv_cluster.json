{
  "top": "slv_cluster",
  "files": [
    "rtl/slv_pkg.sv",
    "rtl/slv_clock_gate.sv",
    "rtl/slv_multiplier.sv",
    "rtl/slv_lane.sv",
    "rtl/slv_op_decode.sv",
    "rtl/slv_regfile.sv",
    "rtl/slv_pwl_table.sv",
    "rtl/slv_event_buffer.sv",
    "rtl/slv_averager.sv",
    "rtl/slv_entry_monitor.sv",
    "rtl/slv_zcd.sv",
    "rtl/slv_probe_port.sv",
    "rtl/slv_load_port.sv",
    "rtl/slv_tile.sv",
    "rtl/slv_reset_sync.sv",
    "rtl/slv_sync.sv",
    "rtl/slv_sram_256x64.sv",
    "rtl/slv_apb_bank.sv",
    "rtl/slv_core_regs.sv",
    "rtl/slv_event_dist.sv",
    "rtl/slv_sequencer.sv",
    "rtl/slv_op_station.sv",
    "rtl/slv_table_loader.sv",
    "rtl/slv_probe_merge.sv",
    "rtl/slv_probe_fifo.sv",
    "rtl/slv_readback_merge.sv",
    "rtl/slv_trace_stage.sv",
    "rtl/slv_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "slv_cluster_tb",
    "files": [
      "tb/slv_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=events",
      "+test=host",
      "+test=dcm",
      "+test=readback",
      "+test=busy",
      "+test=apb_reset",
      "+test=core_reset",
      "+test=backpressure",
      "+test=event_stall",
      "+test=realign"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster.py",
  "macros": [
    "slv_tile",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/slv_cluster.sdc"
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
