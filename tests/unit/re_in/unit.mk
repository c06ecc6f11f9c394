# RE input, input buffer and window queue

UNIT_RE_IN_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/fakeram7_256x32.sv \
  rtl/tni_sram_256x32.sv \
  rtl/tni_re_in.sv \
  tests/unit/re_in/tb_re_in.sv

.PHONY: unit-re_in
unit-re_in:
	mkdir -p $(BUILD)/unit/re_in
	set -o pipefail; $(SIMULATE_SEEDED) $(UNIT_RE_IN_FILES) 2>&1 | tee $(BUILD)/unit/re_in/sim.log
	grep -q "UNIT PASS" $(BUILD)/unit/re_in/sim.log
