# RE input, input buffer and window queue: random traffic against the framing
# rules, then the beats of the shared cases against the reference model

UNIT_RE_IN_DUT := \
  rtl/tni_pkg.sv \
  tb/macros/fakeram7_256x32.sv \
  rtl/tni_sram_256x32.sv \
  rtl/tni_re_in.sv

.PHONY: unit-re_in
unit-re_in:
	mkdir -p $(BUILD)/unit/re_in
	set -o pipefail; $(SIMULATE_SEEDED) $(UNIT_RE_IN_DUT) tests/unit/re_in/tb_re_in.sv 2>&1 \
	  | tee $(BUILD)/unit/re_in/sim.log
	grep -q "UNIT PASS" $(BUILD)/unit/re_in/sim.log
	python3 tests/unit/re_in/case_vectors.py $(BUILD)/unit/re_in/cases
	set -o pipefail; $(SIMULATE_SEEDED) $(UNIT_RE_IN_DUT) tests/unit/re_in/tb_re_in_cases.sv \
	  +vectors=$(BUILD)/unit/re_in/cases 2>&1 | tee $(BUILD)/unit/re_in/sim_cases.log
	grep -q "UNIT PASS" $(BUILD)/unit/re_in/sim_cases.log
