# Correlator and Gram against the reference model's tile records, at the
# default engine count and at the smallest

UNIT_CORR_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/ICGx2_ASAP7_75t_R.sv \
  rtl/tni_clock_gate.sv \
  rtl/tni_corr.sv \
  tests/unit/corr/tb_corr.sv

.PHONY: unit-corr
unit-corr:
	mkdir -p $(BUILD)/unit/corr
	python3 tests/unit/corr/gen_vectors.py $(BUILD)/unit/corr $(SIM_SEED)
	set -o pipefail; for engines in 6 3; do \
	  $(SIMULATE) --seed $(SIM_SEED) --top tb_corr -G ENGINES=$$engines $(UNIT_CORR_FILES) +vectors=$(BUILD)/unit/corr 2>&1 \
	    | tee $(BUILD)/unit/corr/sim_$$engines.log || exit 1; \
	  grep -q "UNIT PASS" $(BUILD)/unit/corr/sim_$$engines.log || exit 1; \
	done
