# Pilot regenerator against the reference model's pilot words

UNIT_PILOT_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/fakeram_256x64.sv \
  rtl/tni_sram_256x64.sv \
  rtl/tni_pilot.sv \
  tests/unit/pilot/tb_pilot.sv

.PHONY: unit-pilot
unit-pilot:
	mkdir -p $(BUILD)/unit/pilot
	python3 tests/unit/pilot/gen_vectors.py $(BUILD)/unit/pilot $(SIM_SEED)
	set -o pipefail; $(SIMULATE) --seed $(SIM_SEED) --top tb_pilot $(UNIT_PILOT_FILES) +vectors=$(BUILD)/unit/pilot 2>&1 \
	  | tee $(BUILD)/unit/pilot/sim.log
	grep -q "UNIT PASS" $(BUILD)/unit/pilot/sim.log
