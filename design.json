{
  "top": "pgu",
  "files": [
    "rtl/pgu_pkg.sv",
    "rtl/pgu_clock_gate.sv",
    "rtl/pgu_sram.sv",
    "rtl/pgu_modmul.sv",
    "rtl/pgu_fifo.sv",
    "rtl/pgu_control.sv",
    "rtl/pgu_ingress.sv",
    "rtl/pgu_lane.sv",
    "rtl/pgu_carry.sv",
    "rtl/pgu_egress.sv",
    "rtl/pgu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.666,
      "target_ns": 0.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pgu_tb",
    "files": [
      "tb/pgu_ref_pkg.sv",
      "tb/pgu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=throttle",
      "+test=throttle +seed=2 +in_duty=30 +in_burst=80 +out_duty=40 +out_burst=2",
      "+test=stall",
      "+test=stall +seed=2 +in_duty=30 +in_burst=90 +out_duty=60 +out_burst=2",
      "+test=reset",
      "+test=params",
      "+test=short_products",
      "+test=back_to_back",
      "+test=zero_d",
      "+test=param_bursts",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pgu_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pgu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_tuple",
    "claimed": 10.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}