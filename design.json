{
  "top": "tni",
  "files": [
    "rtl/tni_pkg.sv",
    "rtl/tni_sram_256x32.sv",
    "rtl/tni_sram_256x64.sv",
    "rtl/tni_sram_256x128.sv",
    "rtl/tni_rf_128x64.sv",
    "rtl/tni_clock_gate.sv",
    "rtl/tni_reset_sync.sv",
    "rtl/tni_clk_rst.sv",
    "rtl/tni_regs.sv",
    "rtl/tni_re_in.sv",
    "rtl/tni_pilot.sv",
    "rtl/tni_corr.sv",
    "rtl/tni_engine_pkg.sv",
    "rtl/tni_engine_mult.sv",
    "rtl/tni_engine_mac.sv",
    "rtl/tni_engine_rsqrt.sv",
    "rtl/tni_engine_seq.sv",
    "rtl/tni_engine.sv",
    "rtl/tni_accum.sv",
    "rtl/tni_rank.sv",
    "rtl/tni_res_out.sv",
    "rtl/tni.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "tni_tb",
    "files": ["tb/tni_tb_pkg.sv", "tb/tni_tb_stream_check.sv", "tb/tni_tb_axil_check.sv", "tb/tni_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=backtoback", "+test=stalls", "+test=window256",
                 "+test=ci", "+test=windows1", "+test=framing", "+test=pbch",
                 "+test=hard_reset", "+test=soft_reset", "+test=soft_pending", "+test=registers"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tni_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "engine_cycles_per_tile", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
