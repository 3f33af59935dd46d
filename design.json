{
  "top": "rmap",
  "files": [
    "rtl/rmap_pkg.sv",
    "rtl/rmap_clock_gate.sv",
    "rtl/rmap_sync.sv",
    "rtl/rmap_reset_sync.sv",
    "rtl/rmap_core_reset.sv",
    "rtl/rmap_sram.sv",
    "rtl/rmap_ring_bridge.sv",
    "rtl/rmap_control_station.sv",
    "rtl/rmap_table_loader.sv",
    "rtl/rmap_input_stage.sv",
    "rtl/rmap_layer_unit.sv",
    "rtl/rmap_lane_station.sv",
    "rtl/rmap_lane_accumulator.sv",
    "rtl/rmap_lane.sv",
    "rtl/rmap_union.sv",
    "rtl/rmap_output_stage.sv",
    "rtl/rmap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rmap_tb",
    "files": [
      "tb/rmap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=corners +seed=3",
      "+test=sparse +seed=4",
      "+test=registers +seed=5",
      "+test=ring_errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=core_reset +seed=17",
      "+test=ring_reset +seed=8",
      "+test=ring_reset +seed=18",
      "+test=run_change +seed=9"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rmap_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rmap_func.sdc"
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
