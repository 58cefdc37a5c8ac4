{
  "top": "slv_tile",
  "files": [
    "build/tile_900_eco3/src/rtl/slv_pkg.sv",
    "build/tile_900_eco3/src/rtl/slv_clock_gate.sv",
    "build/tile_900_eco3/src/rtl/slv_multiplier.sv",
    "build/tile_900_eco3/src/rtl/slv_lane.sv",
    "build/tile_900_eco3/src/rtl/slv_op_decode.sv",
    "build/tile_900_eco3/src/rtl/slv_regfile.sv",
    "build/tile_900_eco3/src/rtl/slv_pwl_table.sv",
    "build/tile_900_eco3/src/rtl/slv_event_buffer.sv",
    "build/tile_900_eco3/src/rtl/slv_averager.sv",
    "build/tile_900_eco3/src/rtl/slv_entry_monitor.sv",
    "build/tile_900_eco3/src/rtl/slv_zcd.sv",
    "build/tile_900_eco3/src/rtl/slv_probe_port.sv",
    "build/tile_900_eco3/src/rtl/slv_load_port.sv",
    "build/tile_900_eco3/src/rtl/slv_tile.sv"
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
      "build/tile_900_eco3/src/tb/slv_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tile_900_eco3/src/tests/cases"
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
      "+test=reset",
      "+test=held_events",
      "+test=wrap_voltage"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/tile_900_eco3/src/model/tile.py",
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
