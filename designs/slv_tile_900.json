{
  "top": "slv_tile",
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
    "rtl/slv_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "slv_tile_tb",
    "files": [
      "tb/slv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=round_trip",
      "+test=workload",
      "+test=ops",
      "+test=events",
      "+test=host",
      "+test=dcm",
      "+test=collision",
      "+test=load",
      "+test=detector",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile_900/config.mk",
    "sdc": [
      "constraints/slv_tile_900_func.sdc"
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
