{
  "top": "kernite_rqt",
  "files": [
    "build/reset_gates/eco2/src/rtl/kernite_pkg.sv",
    "build/reset_gates/eco2/src/rtl/clock_gate.sv",
    "build/reset_gates/eco2/src/rtl/sram_single_port_256x64.sv",
    "build/reset_gates/eco2/src/rtl/sram_two_port_64x64.sv",
    "build/reset_gates/eco2/src/rtl/config_regs.sv",
    "build/reset_gates/eco2/src/rtl/input_stage.sv",
    "build/reset_gates/eco2/src/rtl/tree_walker.sv",
    "build/reset_gates/eco2/src/rtl/coef_buffer.sv",
    "build/reset_gates/eco2/src/rtl/transform_engine.sv",
    "build/reset_gates/eco2/src/rtl/transpose_buffer.sv",
    "build/reset_gates/eco2/src/rtl/post_process.sv",
    "build/reset_gates/eco2/src/rtl/cross_component.sv",
    "build/reset_gates/eco2/src/rtl/output_stage.sv",
    "build/reset_gates/eco2/src/rtl/kernite_rqt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "kernite_rqt_tb",
    "files": [
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeregfile_64x64.v",
      "build/reset_gates/eco2/src/tb/kernite_rqt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=single",
      "+test=sizes",
      "+test=stalls +seed=1",
      "+test=config",
      "+test=reset_core +reset_entry",
      "+test=reset_cfg",
      "+test=axi",
      "+test=malformed",
      "+test=random",
      "+test=crosscomp"
    ],
    "defines": {
      "KERNITE_SAMPLES_PER_CYCLE": "4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/reset_gates/eco2/src/model/kernite_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ITU-T H.265, High efficiency video coding"
    ]
  },
  "defines": {
    "KERNITE_SAMPLES_PER_CYCLE": "4"
  }
}
