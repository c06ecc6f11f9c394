# Ranker and C/I mapper

UNIT_RANK_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/fakeram_256x64.sv \
  rtl/tni_sram_256x64.sv \
  rtl/tni_rank.sv \
  tests/unit/rank/tb_rank.sv

.PHONY: unit-rank
unit-rank:
	mkdir -p $(BUILD)/unit/rank
	python3 tests/unit/rank/gen_vectors.py $(BUILD)/unit/rank $(SIM_SEED)
	set -o pipefail; $(SIMULATE_SEEDED) $(UNIT_RANK_FILES) +vectors=$(BUILD)/unit/rank 2>&1 \
	  | tee $(BUILD)/unit/rank/sim.log
	grep -q "UNIT PASS" $(BUILD)/unit/rank/sim.log
