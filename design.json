{
  "top": "qrd",
  "files": [
    "rtl/qrd_program_pkg.sv",
    "rtl/qrd_fields_pkg.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_sram_1r1w.sv",
    "rtl/qrd_rotator.sv",
    "rtl/qrd_angle.sv",
    "rtl/qrd_lane.sv",
    "rtl/qrd_mac.sv",
    "rtl/qrd_regfile.sv",
    "rtl/qrd_in.sv",
    "rtl/qrd_seq.sv",
    "rtl/qrd_route.sv",
    "rtl/qrd_out.sv",
    "rtl/qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qrd_tb",
    "files": [
      "model/qrd_model_pkg.sv",
      "model/qrd_reference_pkg.sv",
      "tb/qrd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=random +seed=1",
      "+test=order +seed=2",
      "+test=config +seed=3",
      "+test=highsnr +seed=4",
      "+test=backtoback +seed=5",
      "+test=backpressure +seed=6",
      "+test=reset +seed=7",
      "+test=negative +seed=8",
      "+test=malformed +seed=9",
      "+test=workload",
      "+test=mixed +seed=11",
      "+test=burst_start +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "grades/qrd.tcl",
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_decomposition",
    "claimed": 96
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Khan, Arslan, Thompson, Erdogan: Enhanced Dual Strategy based VLSI Architecture for Computing Pseudo Inverse of Channel Matrix in a MIMO Wireless System"
    ]
  }
}
