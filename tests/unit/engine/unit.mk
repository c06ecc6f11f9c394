# Solver engine: records back to back, then again under result back-pressure

UNIT_ENGINE_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/fakeregfile_128x64.sv \
  tb/macros/ICGx2_ASAP7_75t_R.sv \
  rtl/tni_rf_128x64.sv \
  rtl/tni_clock_gate.sv \
  rtl/tni_engine_pkg.sv \
  rtl/tni_engine_mult.sv \
  rtl/tni_engine_mac.sv \
  rtl/tni_engine_rsqrt.sv \
  rtl/tni_engine_seq.sv \
  rtl/tni_engine.sv \
  tests/unit/engine/tb_engine.sv

.PHONY: unit-engine
unit-engine:
	mkdir -p $(BUILD)/unit/engine
	python3 tests/unit/engine/gen_vectors.py $(BUILD)/unit/engine $(SIM_SEED)
	set -o pipefail; for stall in 0 30; do \
	  $(SIMULATE_SEEDED) $(UNIT_ENGINE_FILES) +vectors=$(BUILD)/unit/engine +stall=$$stall 2>&1 \
	    | tee $(BUILD)/unit/engine/sim_$$stall.log || exit 1; \
	  grep -q "UNIT PASS" $(BUILD)/unit/engine/sim_$$stall.log || exit 1; \
	done
