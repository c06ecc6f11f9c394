{
  "top": "tni_engine",
  "files": [
    "build/tni6_1200/src/rtl/tni_pkg.sv",
    "build/tni6_1200/src/rtl/tni_rf_128x64.sv",
    "build/tni6_1200/src/rtl/tni_clock_gate.sv",
    "build/tni6_1200/src/rtl/tni_engine_pkg.sv",
    "build/tni6_1200/src/rtl/tni_engine_mult.sv",
    "build/tni6_1200/src/rtl/tni_engine_mac.sv",
    "build/tni6_1200/src/rtl/tni_engine_rsqrt.sv",
    "build/tni6_1200/src/rtl/tni_engine_seq.sv",
    "build/tni6_1200/src/rtl/tni_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tni_tb",
    "files": [
      "build/tni6_1200/src/rtl/tni_sram_256x32.sv",
      "build/tni6_1200/src/rtl/tni_sram_256x64.sv",
      "build/tni6_1200/src/rtl/tni_sram_256x128.sv",
      "build/tni6_1200/src/rtl/tni_reset_sync.sv",
      "build/tni6_1200/src/rtl/tni_clk_rst.sv",
      "build/tni6_1200/src/rtl/tni_regs.sv",
      "build/tni6_1200/src/rtl/tni_re_in.sv",
      "build/tni6_1200/src/rtl/tni_pilot.sv",
      "build/tni6_1200/src/rtl/tni_corr.sv",
      "build/tni6_1200/src/rtl/tni_accum.sv",
      "build/tni6_1200/src/rtl/tni_rank.sv",
      "build/tni6_1200/src/rtl/tni_res_out.sv",
      "build/tni6_1200/src/rtl/tni.sv",
      "build/tni6_1200/src/tb/tni_tb_pkg.sv",
      "build/tni6_1200/src/tests/cases/last_word.sv",
      "build/tni6_1200/src/tb/tni_tb_stream_check.sv",
      "build/tni6_1200/src/tb/tni_tb_axil_check.sv",
      "build/tni6_1200/src/tb/tni_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/tni6_1200/src/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_engine[0].u_engine",
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tni_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/grade.mk",
    "sdc": [
      "constraints/engine_func_1200.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
