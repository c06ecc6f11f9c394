# Result output

UNIT_RES_OUT_FILES := \
  rtl/tni_pkg.sv \
  rtl/tni_res_out.sv \
  tests/unit/res_out/tb_res_out.sv

.PHONY: unit-res_out
unit-res_out:
	mkdir -p $(BUILD)/unit/res_out
	python3 tests/unit/res_out/gen_vectors.py $(BUILD)/unit/res_out $(SIM_SEED)
	set -o pipefail; $(SIMULATE_SEEDED) $(UNIT_RES_OUT_FILES) +vectors=$(BUILD)/unit/res_out 2>&1 \
	  | tee $(BUILD)/unit/res_out/sim.log
	grep -q "UNIT PASS" $(BUILD)/unit/res_out/sim.log
