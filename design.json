{
  "top": "sealskin_ofe",
  "files": [
    "rtl/ofe_pkg.sv",
    "rtl/ofe_round_sat.sv",
    "rtl/ofe_mult.sv",
    "rtl/ofe_clock_gate.sv",
    "rtl/ofe_sync.sv",
    "rtl/ofe_reset_sync.sv",
    "rtl/ofe_regfile_128x64.sv",
    "rtl/ofe_ram_64x256.sv",
    "rtl/ofe_regs.sv",
    "rtl/ofe_sequencer.sv",
    "rtl/ofe_stream_in.sv",
    "rtl/ofe_stream_out.sv",
    "rtl/ofe_window.sv",
    "rtl/ofe_interp.sv",
    "rtl/ofe_gather.sv",
    "rtl/ofe_build.sv",
    "rtl/ofe_average.sv",
    "rtl/ofe_polyexp.sv",
    "rtl/ofe_solve.sv",
    "rtl/sealskin_ofe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ofe_tb",
    "files": [
      "tb/ofe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=exp_narrow +seed=1",
      "+test=exp_corners +seed=12",
      "+test=flow_basic +seed=2",
      "+test=flow_reach +seed=3",
      "+test=flow_sat +seed=5",
      "+test=framing_clear +seed=13",
      "+test=framing_repeat +seed=14",
      "+test=core_reset +seed=7",
      "+test=ahb_reset +seed=8",
      "+test=registers +seed=9",
      "+test=workload",
      "+test=clamped +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ofe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sealskin_ofe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A High-Performance FPGA Implementation of Farneback Optical Flow Algorithm with Vivado High Level Synthesis",
      "Software and hardware co-implementation of optical flow on Zynq"
    ]
  }
}
