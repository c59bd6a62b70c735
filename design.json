{
  "top": "tage",
  "files": [
    "rtl/tage_pkg.sv",
    "rtl/tage.sv",
    "rtl/tage_alloc.sv",
    "rtl/tage_clock_gate.sv",
    "rtl/tage_history.sv",
    "rtl/tage_lookup_select.sv",
    "rtl/tage_ring_rotate.sv",
    "rtl/tage_sram.sv",
    "rtl/tage_tile.sv",
    "rtl/tage_update_engine.sv",
    "rtl/tage_update_queue.sv",
    "rtl/tage_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tage_tb",
    "files": [
      "model/tage_model.sv",
      "tb/fakeram_256x64.sv",
      "tb/tage_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=sequential",
      "+test=loop_three",
      "+test=loop_one",
      "+test=same_side",
      "+test=redirect",
      "+test=reset",
      "+test=config",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tage_model.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
