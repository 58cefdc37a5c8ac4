{
  "top": "slv_cluster",
  "files": [
    "build/eco3_900/src/rtl/slv_pkg.sv",
    "build/eco3_900/src/rtl/slv_clock_gate.sv",
    "build/eco3_900/src/rtl/slv_multiplier.sv",
    "build/eco3_900/src/rtl/slv_lane.sv",
    "build/eco3_900/src/rtl/slv_op_decode.sv",
    "build/eco3_900/src/rtl/slv_regfile.sv",
    "build/eco3_900/src/rtl/slv_pwl_table.sv",
    "build/eco3_900/src/rtl/slv_event_buffer.sv",
    "build/eco3_900/src/rtl/slv_averager.sv",
    "build/eco3_900/src/rtl/slv_entry_monitor.sv",
    "build/eco3_900/src/rtl/slv_zcd.sv",
    "build/eco3_900/src/rtl/slv_probe_port.sv",
    "build/eco3_900/src/rtl/slv_load_port.sv",
    "build/eco3_900/src/rtl/slv_tile.sv",
    "build/eco3_900/src/rtl/slv_reset_sync.sv",
    "build/eco3_900/src/rtl/slv_sync.sv",
    "build/eco3_900/src/rtl/slv_sram_256x64.sv",
    "build/eco3_900/src/rtl/slv_apb_bank.sv",
    "build/eco3_900/src/rtl/slv_core_regs.sv",
    "build/eco3_900/src/rtl/slv_event_dist.sv",
    "build/eco3_900/src/rtl/slv_sequencer.sv",
    "build/eco3_900/src/rtl/slv_op_station.sv",
    "build/eco3_900/src/rtl/slv_table_loader.sv",
    "build/eco3_900/src/rtl/slv_probe_merge.sv",
    "build/eco3_900/src/rtl/slv_probe_fifo.sv",
    "build/eco3_900/src/rtl/slv_readback_merge.sv",
    "build/eco3_900/src/rtl/slv_trace_stage.sv",
    "build/eco3_900/src/rtl/slv_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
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
      "build/eco3_900/src/tb/slv_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3_900/src/tests/cases"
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
  "model": "build/eco3_900/src/model/cluster.py",
  "macros": [
    "slv_tile",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster_900/config.mk",
    "sdc": [
      "constraints/slv_cluster_900.sdc"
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
