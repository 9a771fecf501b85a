{
  "top": "helike_sc",
  "files": [
    "rtl/helike_pkg.sv",
    "rtl/helike_reset_pipe.sv",
    "rtl/helike_clock_gate.sv",
    "rtl/helike_sram_ib.sv",
    "rtl/helike_sram_rf.sv",
    "rtl/helike_sram_cst.sv",
    "rtl/helike_state.sv",
    "rtl/helike_cfg.sv",
    "rtl/helike_seq_template.sv",
    "rtl/helike_seq.sv",
    "rtl/helike_sched.sv",
    "rtl/helike_issue.sv",
    "rtl/helike_ib.sv",
    "rtl/helike_rf.sv",
    "rtl/helike_cst.sv",
    "rtl/helike_lzc.sv",
    "rtl/helike_unpack_unorm8.sv",
    "rtl/helike_unpack_fp16.sv",
    "rtl/helike_operand.sv",
    "rtl/helike_fma.sv",
    "rtl/helike_fp_compare.sv",
    "rtl/helike_pack_ufloat.sv",
    "rtl/helike_pack_unorm8.sv",
    "rtl/helike_pack_fp16.sv",
    "rtl/helike_pack_float11.sv",
    "rtl/helike_lane.sv",
    "rtl/helike_out.sv",
    "rtl/helike_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "helike_tb",
    "files": [
      "tb/helike_model_pkg.sv",
      "tb/helike_model_check_pkg.sv",
      "tb/helike_bench_pkg.sv",
      "tb/helike_pixel_source.sv",
      "tb/helike_cfg_source.sv",
      "tb/helike_monitor.sv",
      "tb/helike_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=combine",
      "+test=alpha",
      "+test=formats",
      "+test=stall",
      "+test=state",
      "+test=framing",
      "+test=reset",
      "+test=overflow",
      "+test=model",
      "+test=combine +seed=2",
      "+test=stall +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/helike_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Direct3D 10 floating-point rules",
      "Direct3D 11 floating-point rules"
    ]
  }
}