# Six-engine derivative (release 2.0): the engine hardened once as
# tni_engine and placed six times in the top, tni6. rtl/, tb/ and tests/ stay
# as released, and the derivative's sources are a patched copy.

TNI6_DIR := $(BUILD)/tni6
TNI6_SRC := $(TNI6_DIR)/src
TNI6_PATCHES := eco/rev2-rtl.patch eco/rev2-bench.patch derivative/engines6.patch \
  derivative/reset-sync.patch derivative/bench6.patch derivative/bench6-last-word.patch
TNI6_BASE := $(shell find rtl tb tests model -type f -not -name '*.pyc')
TNI6_ENGINES := 6

# sign-off levels: design files, configurations and sign-off folders
TNI6_LEVEL ?= tni6
ENGINE_LEVEL ?= tni_engine

ENGINE_DIR ?= $(BUILD)/tni_engine
ENGINE_MODULES := tni_pkg tni_rf_128x64 tni_clock_gate tni_engine_pkg \
  tni_engine_mult tni_engine_mac tni_engine_rsqrt tni_engine_seq tni_engine
tni6_rtl_files = $(patsubst build/%,$(BUILD)/%,$(shell python3 -c "import json;print(' '.join(json.load(open('designs/$(TNI6_LEVEL).json'))['files']))"))
engine_rtl_files = $(foreach module,$(ENGINE_MODULES),$(TNI6_SRC)/rtl/$(module).sv)

ENGINE_FUNC_SDC := constraints/engine_func.sdc
ENGINE_SHIFT_SDC := constraints/engine_shift.sdc

.PHONY: tni6-src tni6-synth engine-synth

tni6-src: $(TNI6_SRC)/.applied

# The copy is made afresh whenever a patch or a base file changes. A patch
# must apply exactly (no fuzz), so that a change of the base stops here. Only
# files whose content changed replace those of the last copy, so that a
# stage downstream is redone when its own sources change, not their dates.
$(TNI6_SRC)/.applied: $(TNI6_PATCHES) $(TNI6_BASE)
	rm -rf $(TNI6_DIR)/src-new
	mkdir -p $(TNI6_DIR)/src-new $(TNI6_SRC)
	cp -r rtl tb tests model $(TNI6_DIR)/src-new
	for patch in $(TNI6_PATCHES); do \
	  patch -p1 -s -F 0 --no-backup-if-mismatch -d $(TNI6_DIR)/src-new < $$patch || exit 1; \
	done
	cd $(TNI6_DIR)/src-new && find . -type f | while read -r file; do \
	  cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$${file%/*}"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(TNI6_SRC) && find . -type f -not -name .applied | while read -r file; do \
	  test -f "../src-new/$$file" || rm "$$file"; \
	done
	rm -rf $(TNI6_DIR)/src-new
	touch $@

# Each file of the copy comes with it. The copy is an order-only
# prerequisite, so that a file whose content stayed keeps its date and the
# synthesis after it stands.
$(TNI6_SRC)/rtl/%.sv: | $(TNI6_SRC)/.applied ;

# Synthesis of each level runs in a folder of its own and replaces the last
# result only where the netlist changed, so that an unchanged netlist keeps
# its date and the layout after it stands. The stamp holds the date of the
# last run.
synthesis_result = if cmp -s $(1)-new/$(2) $(1)/$(2); then rm -rf $(1)-new; \
  else rm -rf $(1) && mv $(1)-new $(1); fi; touch $(1).done

# synthesis of the engine alone
engine-synth: $(ENGINE_DIR)/synth/tni_engine.v

$(ENGINE_DIR)/synth/tni_engine.v: $(ENGINE_DIR)/synth.done ;

$(ENGINE_DIR)/synth.done: $(engine_rtl_files) $(ENGINE_FUNC_SDC) $(SYNTH_SCRIPT)
	rm -rf $(ENGINE_DIR)/synth-new
	mkdir -p $(ENGINE_DIR)/synth-new
	$(call synthesize_level,$(ENGINE_DIR)/synth-new,tni_engine,,$(engine_rtl_files),$(ENGINE_FUNC_SDC),,)
	cat $(ENGINE_DIR)/synth-new/unit_cells.txt
	$(call synthesis_result,$(ENGINE_DIR)/synth,tni_engine.v)

# synthesis of the top with the engine as a black box
tni6-synth: $(TNI6_DIR)/synth/tni.v

$(TNI6_DIR)/synth/tni.v: $(TNI6_DIR)/synth.done ;

$(TNI6_DIR)/synth.done: $(tni6_rtl_files) designs/$(TNI6_LEVEL).json $(FUNC_SDC) $(SYNTH_SCRIPT)
	rm -rf $(TNI6_DIR)/synth-new
	mkdir -p $(TNI6_DIR)/synth-new
	$(call synthesize_level,$(TNI6_DIR)/synth-new,tni,$(TNI6_ENGINES),$(tni6_rtl_files),$(FUNC_SDC),tni_engine,)
	cat $(TNI6_DIR)/synth-new/unit_cells.txt
	$(call synthesis_result,$(TNI6_DIR)/synth,tni.v)

# the engine's and the top's layout, the derivative's sign-off sources
-include derivative/engine.mk
-include derivative/top.mk
-include derivative/bench.mk
-include derivative/checks.mk
-include derivative/handoff.mk
-include derivative/formal.mk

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
	$(call equivalence_gates,$(TNI6_EQUIV_DIR)/routed,$<,$(TNI6_DIR)/pnr/6_final.v,tni,$(realpath $(ENGINE_DIR)/views/tni_engine_ss.lib))

# The layouts of release 2.0. Both levels' final DEFs must match the
# checksums recorded at the release, so that CI can leave sign-off's layout
# groups to make signoff. A recorded checksum is replaced only with
# TNI6_RELEASE_RENEW=1.
TNI6_RELEASE_CHECKSUM := derivative/release-2.0.sha256
TNI6_RELEASE_DEFS := tni_engine/pnr/6_final.def tni6/pnr/6_final.def
TNI6_RELEASE_RENEW ?= 0

.PHONY: tni6-release-check tni6-release-checksum

tni6-release-checksum: $(addprefix $(BUILD)/,$(TNI6_RELEASE_DEFS))
	@if [ -e $(TNI6_RELEASE_CHECKSUM) ] && [ "$(TNI6_RELEASE_RENEW)" != 1 ]; then \
	  echo "tni6: $(TNI6_RELEASE_CHECKSUM) already records the release, and only TNI6_RELEASE_RENEW=1 replaces it  FAIL"; exit 1; fi
	cd $(BUILD) && sha256sum $(TNI6_RELEASE_DEFS) > $(CURDIR)/$(TNI6_RELEASE_CHECKSUM)
	cat $(TNI6_RELEASE_CHECKSUM)

tni6-release-check: $(addprefix $(BUILD)/,$(TNI6_RELEASE_DEFS)) $(TNI6_RELEASE_CHECKSUM)
	@cd $(BUILD) && sha256sum --check $(CURDIR)/$(TNI6_RELEASE_CHECKSUM) || { \
	  echo "tni6: the final DEFs are not the layouts of release 2.0 in $(TNI6_RELEASE_CHECKSUM)  FAIL"; exit 1; }

# Sign-off of the derivative: the engine's layout and views first, then its
# sign-off run beside the top's layout, since the top's check of levels
# reads that run, then the top's run, then our own checks across the levels
# (flat timing, the clock report over both levels, the scan shift through
# all 16 chains) and the reset check on the copy, the proofs of the mutants
# that change no result, and the hand-off views read back. Every part runs,
# and any failure fails the whole.
TNI6_SIGNOFF_LOG = $(BUILD)/signoff/logs/$(ENGINE_LEVEL).log

.PHONY: signoff-tni6

signoff-tni6:
	@status=0; \
	$(MAKE) --no-print-directory tni6-src $(TNI6_DESIGNS)/$(TNI6_LEVEL).json $(TNI6_DESIGNS)/$(ENGINE_LEVEL).json \
	  engine-final engine-views || status=1; \
	mkdir -p $(dir $(TNI6_SIGNOFF_LOG)); \
	signoff run signoff/$(ENGINE_LEVEL).toml $(tni6_signoff_vars) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/$(ENGINE_LEVEL) > $(TNI6_SIGNOFF_LOG) 2>&1 & engine_run=$$!; \
	$(MAKE) --no-print-directory engine-clock-report || status=1; \
	$(MAKE) --no-print-directory tni6-final || status=1; \
	wait $$engine_run || status=1; \
	cat $(TNI6_SIGNOFF_LOG); \
	signoff run signoff/$(TNI6_LEVEL).toml $(tni6_signoff_vars) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(BUILD)/signoff/$(TNI6_LEVEL) || status=1; \
	$(MAKE) --no-print-directory tni6-checks || status=1; \
	$(MAKE) --no-print-directory tni6-xprop || status=1; \
	$(MAKE) --no-print-directory tni6-formal || status=1; \
	$(MAKE) --no-print-directory handoff-tni6 || status=1; \
	exit $$status
