# Register file with the clock and reset unit, at two engine counts

UNIT_REGS_FILES := \
  rtl/tni_pkg.sv \
  tb/macros/ICGx2_ASAP7_75t_R.sv \
  rtl/tni_clock_gate.sv \
  rtl/tni_reset_sync.sv \
  rtl/tni_clk_rst.sv \
  rtl/tni_regs.sv \
  tests/unit/regs/tb_regs.sv

.PHONY: unit-regs
unit-regs:
	mkdir -p $(BUILD)/unit/regs
	set -o pipefail; for engines in 6 3; do \
	  $(SIMULATE_SEEDED) $(call sim_parameter,ENGINES,$$engines) $(UNIT_REGS_FILES) 2>&1 \
	    | tee $(BUILD)/unit/regs/sim_$$engines.log || exit 1; \
	  grep -q "UNIT PASS" $(BUILD)/unit/regs/sim_$$engines.log || exit 1; \
	done
