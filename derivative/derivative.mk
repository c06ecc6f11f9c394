# Six-engine derivative (release 2.0): the engine hardened once as
# tni_engine and placed six times in the top, tni6. rtl/, tb/ and tests/ stay
# as released, and the derivative's sources are a patched copy.

TNI6_DIR := $(BUILD)/tni6
TNI6_SRC := $(TNI6_DIR)/src
TNI6_PATCHES := eco/rev2-rtl.patch eco/rev2-bench.patch derivative/engines6.patch
TNI6_BASE := $(shell find rtl tb tests model -type f -not -name '*.pyc')
TNI6_ENGINES := 6

ENGINE_DIR ?= $(BUILD)/tni_engine
ENGINE_MODULES := tni_pkg tni_rf_128x64 tni_clock_gate tni_engine_pkg \
  tni_engine_mult tni_engine_mac tni_engine_rsqrt tni_engine_seq tni_engine
tni6_rtl_files = $(shell python3 -c "import json;print(' '.join(json.load(open('designs/tni6.json'))['files']))")
engine_rtl_files = $(foreach module,$(ENGINE_MODULES),$(TNI6_SRC)/rtl/$(module).sv)

ENGINE_FUNC_SDC := constraints/engine_func.sdc
ENGINE_SHIFT_SDC := constraints/engine_shift.sdc

.PHONY: tni6-src tni6-synth engine-synth

tni6-src: $(TNI6_SRC)/.applied

# The copy is made afresh whenever a patch or a base file changes. A patch
# must apply exactly (no fuzz), so that a change of the base stops here.
$(TNI6_SRC)/.applied: $(TNI6_PATCHES) $(TNI6_BASE) derivative/derivative.mk
	rm -rf $(TNI6_SRC)
	mkdir -p $(TNI6_SRC)
	cp -r rtl tb tests model $(TNI6_SRC)
	for patch in $(TNI6_PATCHES); do \
	  patch -p1 -s -F 0 --no-backup-if-mismatch -d $(TNI6_SRC) < $$patch || exit 1; \
	done
	touch $@

# synthesis of the engine alone
engine-synth: $(ENGINE_DIR)/synth/tni_engine.v

$(ENGINE_DIR)/synth/tni_engine.v: $(TNI6_SRC)/.applied $(ENGINE_FUNC_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call synthesize_level,$(@D),tni_engine,,$(engine_rtl_files),$(ENGINE_FUNC_SDC),,)
	cat $(@D)/unit_cells.txt

# synthesis of the top with the engine as a black box
tni6-synth: $(TNI6_DIR)/synth/tni.v

$(TNI6_DIR)/synth/tni.v: $(TNI6_SRC)/.applied designs/tni6.json $(FUNC_SDC) $(SYNTH_SCRIPT)
	mkdir -p $(@D)
	$(call synthesize_level,$(@D),tni,$(TNI6_ENGINES),$(tni6_rtl_files),$(FUNC_SDC),tni_engine,)
	cat $(@D)/unit_cells.txt

# the engine's and the top's layout, the derivative's sign-off sources
-include derivative/engine.mk
-include derivative/top.mk
-include derivative/bench.mk
-include derivative/checks.mk

# Equivalence of each level with its RTL, in two steps as for the flat block:
# the placed, scan-stitched netlist against the RTL, then the routed netlist
# against the placed one, register by register. The top's proof takes the
# engines as black boxes compared at their pins.
ENGINE_EQUIV_DIR := $(ENGINE_DIR)/equiv
TNI6_EQUIV_DIR := $(TNI6_DIR)/equiv
ENGINE_PLACED_NETLIST := $(ENGINE_DIR)/pnr/2_place.v
TNI6_PLACED_NETLIST := $(TNI6_DIR)/pnr/2_place.v

.PHONY: engine-equiv engine-equiv-routed tni6-equiv tni6-equiv-routed

$(ENGINE_PLACED_NETLIST): $(ENGINE_DIR)/pnr/2_place.def
	printf '%s\n' $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),"read_lef $(lef)") \
	  "read_def $<" "write_verilog $@" > $@.tcl
	$(PNR) $@.tcl > $@.log 2>&1

$(TNI6_PLACED_NETLIST): $(TNI6_DIR)/pnr/2_place.def $(ENGINE_DIR)/views/tni_engine.lef
	printf '%s\n' $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(ENGINE_DIR)/views/tni_engine.lef,"read_lef $(lef)") \
	  "read_def $<" "write_verilog $@" > $@.tcl
	$(PNR) $@.tcl > $@.log 2>&1

engine-equiv: $(ENGINE_PLACED_NETLIST)
	$(call equivalence_engine,$(ENGINE_EQUIV_DIR)/placed,$<,$(ENGINE_DIR)/synth/stages,$(engine_rtl_files))

engine-equiv-routed: $(ENGINE_PLACED_NETLIST) $(ENGINE_DIR)/pnr/6_final.v
	$(call equivalence_gates,$(ENGINE_EQUIV_DIR)/routed,$<,$(ENGINE_DIR)/pnr/6_final.v,tni_engine)

tni6-equiv: $(TNI6_PLACED_NETLIST)
	$(call equivalence_top6,$(TNI6_EQUIV_DIR)/placed,$<,$(TNI6_DIR)/synth/stages,$(tni6_rtl_files))

tni6-equiv-routed: $(TNI6_PLACED_NETLIST) $(TNI6_DIR)/pnr/6_final.v
	$(call equivalence_gates,$(TNI6_EQUIV_DIR)/routed,$<,$(TNI6_DIR)/pnr/6_final.v)

# Sign-off of the derivative: the engine's layout and views and its run
# first, since the top's check of levels reads that run, then the top's
# layout and run, then our own checks across the levels (flat timing, the
# clock report over both levels, the scan shift through all 16 chains) and
# the reset check on the copy. Every part runs, and any failure fails the
# whole.
.PHONY: signoff-tni6

signoff-tni6:
	@status=0; \
	$(MAKE) --no-print-directory tni6-src $(TNI6_DESIGNS)/tni6.json $(TNI6_DESIGNS)/tni_engine.json \
	  engine-final engine-views || status=1; \
	signoff run signoff/tni_engine.toml $(tni6_signoff_vars) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/tni_engine || status=1; \
	$(MAKE) --no-print-directory engine-clock-report || status=1; \
	$(MAKE) --no-print-directory tni6-final || status=1; \
	signoff run signoff/tni6.toml $(tni6_signoff_vars) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/tni6 || status=1; \
	$(MAKE) --no-print-directory tni6-checks || status=1; \
	$(MAKE) --no-print-directory tni6-xprop || status=1; \
	exit $$status
