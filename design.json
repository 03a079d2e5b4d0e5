{
  "top": "ondatra_chest",
  "files": [
    "rtl/ondatra_pkg.sv",
    "rtl/ondatra_sync.sv",
    "rtl/ondatra_reset_sync.sv",
    "rtl/ondatra_clock_gate.sv",
    "rtl/ondatra_macro_clock_gate.sv",
    "rtl/ondatra_sram.sv",
    "rtl/ondatra_cordic_vector.sv",
    "rtl/ondatra_cordic_rotate.sv",
    "rtl/ondatra_ls.sv",
    "rtl/ondatra_ingress.sv",
    "rtl/ondatra_fit.sv",
    "rtl/ondatra_grid.sv",
    "rtl/ondatra_lane.sv",
    "rtl/ondatra_equalizer.sv",
    "rtl/ondatra_egress.sv",
    "rtl/ondatra_control.sv",
    "rtl/ondatra_regs.sv",
    "rtl/ondatra_chest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ondatra_chest_tb",
    "files": [
      "model/ondatra_chest_model.sv",
      "tb/ondatra_chest_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=config +seed=3",
      "+test=shapes_a +seed=4",
      "+test=shapes_b +seed=5",
      "+test=sideband +seed=6",
      "+test=resets +seed=7",
      "+test=sweep_copy +seed=8",
      "+test=sweep_status +seed=9",
      "+test=counter_clear +seed=10"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ondatra_chest_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ondatra_chest/setup.tcl",
    "sdc": [
      "constraints/ondatra_chest_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
