# Power accumulator, at the default engine count and at the smallest

UNIT_ACCUM_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/fakeram_256x128.sv \
  tb/macros/ICGx2_ASAP7_75t_R.sv \
  rtl/tni_sram_256x128.sv \
  rtl/tni_clock_gate.sv \
  rtl/tni_accum.sv \
  tests/unit/accum/tb_accum.sv

.PHONY: unit-accum
unit-accum:
	mkdir -p $(BUILD)/unit/accum
	python3 tests/unit/accum/gen_vectors.py $(BUILD)/unit/accum $(SIM_SEED)
	set -o pipefail; for engines in 6 3; do \
	  $(SIMULATE_SEEDED) $(call sim_parameter,ENGINES,$$engines) $(UNIT_ACCUM_FILES) +vectors=$(BUILD)/unit/accum 2>&1 \
	    | tee $(BUILD)/unit/accum/sim_$$engines.log || exit 1; \
	  grep -q "UNIT PASS" $(BUILD)/unit/accum/sim_$$engines.log || exit 1; \
	done
