# Sign-off of the derivative's sources (bench, coverage, mutants), the
# engine tested where it stands in the top's bench, and the four-state reset
# check on the copy

TNI6_SIGNOFF_CORES ?= 4

# The design files name the copy under the folder build. For another BUILD
# they are rewritten beside the copy, and the configurations find them and
# the layouts through their variables designs and build.
TNI6_DESIGNS := $(TNI6_DIR)/designs
tni6_signoff_vars = -D build=$(BUILD) -D designs=$(TNI6_DESIGNS)

$(TNI6_DESIGNS)/%.json: designs/%.json
	mkdir -p $(@D)
	sed 's#"build/#"$(BUILD)/#' $< > $@

.PHONY: tni6-bench engine-bench tni6-xprop

tni6-bench: $(TNI6_SRC)/.applied $(TNI6_DESIGNS)/$(TNI6_LEVEL).json
	signoff run signoff/$(TNI6_LEVEL).toml $(tni6_signoff_vars) -j $(TNI6_SIGNOFF_CORES) \
	  --only lock,design,bench,coverage,mutants --out $(TNI6_DIR)/signoff-bench

engine-bench: $(TNI6_SRC)/.applied $(TNI6_DESIGNS)/$(ENGINE_LEVEL).json
	signoff run signoff/$(ENGINE_LEVEL).toml $(tni6_signoff_vars) -j $(TNI6_SIGNOFF_CORES) \
	  --only lock,design,bench --out $(ENGINE_DIR)/signoff-bench

# Control outputs after reset from an unknown start, as check-xprop does,
# on the copy's RTL and on the top's synthesized netlist. That netlist keeps
# the engine as a black box, so the engine's own netlist goes beside it. The
# netlists are prerequisites, so a changed copy synthesizes them again first.
TNI6_XPROP_DIR := $(TNI6_DIR)/checks/xprop
TNI6_XPROP_RTL = $(shell python3 -c "import json;print(' '.join(json.load(open('$(TNI6_DESIGNS)/$(TNI6_LEVEL).json'))['files']))")
TNI6_XPROP_NETLISTS ?= $(TNI6_DIR)/synth/tni.v $(ENGINE_DIR)/synth/tni_engine.v

tni6-xprop: $(TNI6_SRC)/.applied $(TNI6_DESIGNS)/$(TNI6_LEVEL).json $(VT_MODELS) tests/xprop/tni_xprop_tb.sv $(TNI6_XPROP_NETLISTS)
	mkdir -p $(TNI6_XPROP_DIR)
	set -o pipefail; $(SIMULATE_SEEDED) $(call sim_top,tni_xprop_tb) $(sort $(wildcard $(TNI6_SRC)/tb/macros/*.sv)) \
	  $(TNI6_XPROP_RTL) tests/xprop/tni_xprop_tb.sv +period_ns=$(XPROP_PERIOD) +label=RTL 2>&1 \
	  | tee $(TNI6_XPROP_DIR)/rtl.log
	set -o pipefail; $(SIMULATE_SEEDED) $(SIM_NETLIST_OPTIONS) $(call sim_top,tni_xprop_tb) \
	  $(CELL_MODELS) $(VT_MODELS) $(NETLIST_MACROS) $(TNI6_XPROP_NETLISTS) tests/xprop/tni_xprop_tb.sv \
	  +period_ns=$(XPROP_PERIOD) +label=netlist 2>&1 | tee $(TNI6_XPROP_DIR)/netlist.log
	grep -qx 'XPROP PASS' $(TNI6_XPROP_DIR)/rtl.log
	grep -qx 'XPROP PASS' $(TNI6_XPROP_DIR)/netlist.log
