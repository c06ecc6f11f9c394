# Poggibonsix-TNI block build

SHELL := /bin/bash
BUILD ?= build

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# size parameter, set from the first synthesis
ENGINES ?= 3

# platform
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
MACROS := fakeram7_256x32 fakeram_256x64 fakeram_256x128 fakeregfile_128x64

# $(call cell_libs,VT,CORNER)
cell_libs = \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz

SYNTH_VTS ?= RVT LVT
FLOW_VTS ?= RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(call cell_libs,$(vt),SS))
SS_LIBS := $(foreach vt,$(FLOW_VTS),$(call cell_libs,$(vt),SS))
TT_LIBS := $(foreach vt,$(FLOW_VTS),$(call cell_libs,$(vt),TT))
FF_LIBS := $(foreach vt,$(FLOW_VTS),$(call cell_libs,$(vt),FF))
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# constraints
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

# stage outputs; the flow's rule block may point EQUIV_NETLIST and
# EARLY_INPUT at later stages
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/tni.v
LAYOUT_NETLIST_DIR := $(BUILD)/layout-netlist
PLACED_NETLIST := $(LAYOUT_NETLIST_DIR)/2_place.v
EQUIV_NETLIST ?= $(PLACED_NETLIST)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_ROUTED_DIR := $(BUILD)/equiv-routed
EARLY_INPUT ?= $(PNR_DIR)/2_place.def

.DEFAULT_GOAL := all

include tools/tools.mk

# rule blocks kept beside what they build
-include model/model.mk
-include tb/bench.mk
-include $(wildcard tests/unit/*/unit.mk)
-include flow/flow.mk
-include flow/route.mk
-include signoff/checks.mk
-include flow/hold.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/layout.mk
-include derivative/derivative.mk
-include grade/grade.mk

.PHONY: all synth equiv equiv-routed bumps signoff-bench signoff-early lock clean-synth

all: synth

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) design.json
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),$(ENGINES),$(RTL_FILES))
	cat $(SYNTH_DIR)/unit_cells.txt

clean-synth:
	rm -rf $(SYNTH_DIR)

# equivalence, in two steps: the placed, scan-stitched netlist against the
# RTL, then the last netlist of the flow against the placed one, register by
# register. The clock tree copies clock gates, and the synthesis stages that
# guide the proof against the RTL know nothing of the copies, so that proof
# gave no answer on the routed netlist in 30 minutes.
equiv: $(PLACED_NETLIST)
	$(call equivalence,$(EQUIV_DIR),$(PLACED_NETLIST),$(SYNTH_DIR)/stages,$(ENGINES))

equiv-routed: $(PLACED_NETLIST) $(EQUIV_NETLIST)
	$(call equivalence_gates,$(EQUIV_ROUTED_DIR),$(PLACED_NETLIST),$(EQUIV_NETLIST))

# netlist of a layout stage, written from its DEF
$(LAYOUT_NETLIST_DIR)/%.v: $(PNR_DIR)/%.def
	mkdir -p $(@D)
	printf '%s\n' $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),"read_lef $(lef)") \
	  "read_def $<" "write_verilog $@" > $@.tcl
	$(PNR) $@.tcl > $@.log 2>&1

# bump feed points of the drop analysis, from the floorplan's power grid;
# the copy in signoff/ is committed so that the configuration reads alone
bumps: $(PNR_DIR)/1_floorplan.odb
	cp $(PNR_DIR)/power_sources.toml signoff/tni.bumps.toml

# sign-off groups used while working; a whole run is 'make signoff'
lock:
	signoff lock

signoff-bench:
	signoff run signoff/tni.toml --only lock,design,bench --out $(BUILD)/signoff-bench

signoff-early:
	signoff run signoff/tni.toml --early $(EARLY_INPUT) --out $(BUILD)/signoff-early


# Every result from a clean checkout, in independent parts that run side by
# side, each with its own log under $(SIGNOFF_LOG_DIR) and its core counts
# pinned by its own flows. Part rev2 is release 1.2: since then the block is
# the release 1.1 layout with the metal-only ECO of register revision 2, so
# it rebuilds the base and the ECO, gives the sign-off command the ECO's
# configuration, and runs the own checks on the ECO (scan shift with its
# order, control outputs after reset on the patched RTL and its synthesized
# netlist, layout ratios) and its clock report. Part tni6 is the six-engine
# derivative's two levels ('make signoff-tni6'). 'make signoff-base' does the
# same as rev2 for the base layout with its own configuration. Every part
# runs to its end, and any failure fails the whole.
SIGNOFF_DIR := $(BUILD)/signoff/tni
SIGNOFF_ECO_DIR := $(BUILD)/signoff/tni_rev2
SIGNOFF_LOG_DIR := $(BUILD)/signoff/logs
SIGNOFF_CORES ?= 4
SIGNOFF_PARTS ?= rev2 tni6
# --release for the release run, --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: signoff signoff-rev2 signoff-base

signoff:
	@rm -f $(SIGNOFF_LOG_DIR)/*.result
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	for part in $(SIGNOFF_PARTS); do \
	  echo "signoff: part $$part started, log $(SIGNOFF_LOG_DIR)/$$part.log"; \
	  ( start=$$(date +%s); \
	    if $(MAKE) --no-print-directory signoff-$$part > $(SIGNOFF_LOG_DIR)/$$part.log 2>&1; \
	    then result=pass; else result=FAIL; fi; \
	    echo "$$result $$(( $$(date +%s) - start ))" > $(SIGNOFF_LOG_DIR)/$$part.result ) & \
	done; \
	wait; \
	status=0; \
	for part in $(SIGNOFF_PARTS); do \
	  grep -h -E '^SIGNOFF (PASS|OPEN|FAIL|ERROR|PARTIAL)' $(SIGNOFF_LOG_DIR)/$$part.log; \
	  if [ -f $(SIGNOFF_LOG_DIR)/$$part.result ]; then read -r result seconds < $(SIGNOFF_LOG_DIR)/$$part.result; \
	  else result="not run"; seconds=0; fi; \
	  echo "signoff: part $$part $$result in $$seconds s"; \
	  [ "$$result" = pass ] || status=1; \
	done; \
	exit $$status

signoff-rev2: final
	@status=0; \
	$(MAKE) --no-print-directory eco || status=1; \
	signoff run signoff/tni_rev2.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) \
	  --out $(SIGNOFF_ECO_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks CHECKS_DIR=$(ECO_DIR)/checks \
	  SCAN_NETLIST=$(ECO_FINAL).v SCAN_ORDER=$(ECO_FINAL)_scan_chains.txt \
	  XPROP_NETLIST=$(ECO_SYNTH_NETLIST) XPROP_RTL="$(eco_rtl_files)" \
	  RATIOS_DEF=$(ECO_FINAL).def || status=1; \
	$(MAKE) --no-print-directory eco-clock-report || status=1; \
	exit $$status

signoff-base: final
	@status=0; \
	signoff run signoff/tni.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_ODB=$(PNR_DIR)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	exit $$status
