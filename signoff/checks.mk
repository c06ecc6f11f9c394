# The project's own checks beside the sign-off command

CHECKS_DIR := $(BUILD)/checks
CHECK_SIM_THREADS ?= 2

.PHONY: own-checks check-scan check-xprop check-ratios

# every check runs, and any failure fails the whole
own-checks:
	@status=0; \
	for check in check-scan check-xprop check-ratios; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

check-scan check-xprop: SIM_THREADS = $(CHECK_SIM_THREADS)

# Cell models for netlists. The kit ships RVT models only, so the LVT and SLVT
# modules are renamed copies, made in the build folder.
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
VT_MODELS := $(CHECKS_DIR)/cells/lvt_slvt_models.v
NETLIST_MACROS := $(sort $(wildcard tb/macros/fake*.sv))

$(VT_MODELS): $(CELL_MODELS)
	test -n "$(CELL_MODELS)"
	mkdir -p $(@D)
	for vt in L SL; do \
	  sed -E "s/^(module [A-Za-z0-9_]+)_ASAP7_75t_R\b/\1_ASAP7_75t_$$vt/" $(CELL_MODELS); \
	done > $@

# The checks take the build as it stands and never start synthesis or the
# layout themselves, since 'make signoff' builds those first. A missing input
# fails, and so does a synthesized netlist older than the RTL.
newer_than = $(strip $(foreach source,$(2),$(if $(shell test $(source) -nt $(1) && echo newer),$(source))))

# scan shift through the stitched chains
SCAN_ODB ?= $(PNR_DIR)/2_place.odb
SCAN_ORDER ?= $(PNR_DIR)/scan_chains.txt
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_NETLIST ?=
scan_netlist = $(or $(SCAN_NETLIST),$(SCAN_DIR)/$(basename $(notdir $(SCAN_ODB))).v)

# The netlist is written afresh from the database on every run, because the
# database is rebuilt by rules of its own. SCAN_NETLIST takes a netlist as it is.
check-scan: $(VT_MODELS) tests/scan/tni_scan_tb.sv signoff/scan_chains.py flow/write_netlist.tcl
	mkdir -p $(SCAN_DIR)
ifeq ($(SCAN_NETLIST),)
	@test -f $(SCAN_ODB) || { echo "scan: no database $(SCAN_ODB)  FAIL"; exit 1; }
	NETLIST_ODB=$(SCAN_ODB) NETLIST_OUT=$(scan_netlist) $(PNR) flow/write_netlist.tcl \
	  > $(SCAN_DIR)/write_netlist.log 2>&1 || { tail -n 20 $(SCAN_DIR)/write_netlist.log; exit 1; }
endif
	@test -s $(scan_netlist) || { echo "scan: no netlist $(scan_netlist)  FAIL"; exit 1; }
	python3 signoff/scan_chains.py --order $(SCAN_ORDER) --netlist $(scan_netlist) \
	  --out $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/order.log; exit $${PIPESTATUS[0]}
	set -o pipefail; $(SIMULATE_SEEDED) $(SIM_NETLIST_OPTIONS) $(call sim_include,$(SCAN_DIR)) \
	  $(call sim_top,tni_scan_tb) $(CELL_MODELS) $(VT_MODELS) $(NETLIST_MACROS) $(scan_netlist) \
	  tests/scan/tni_scan_tb.sv 2>&1 | tee $(SCAN_DIR)/shift.log
	grep -qx 'SCAN PASS' $(SCAN_DIR)/shift.log

# control outputs after reset, from an unknown start, on the RTL and the synthesized netlist
XPROP_NETLIST ?= $(SYNTH_NETLIST)
XPROP_RTL ?= $(RTL_FILES)
XPROP_DIR := $(CHECKS_DIR)/xprop
XPROP_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

check-xprop: $(XPROP_RTL) $(VT_MODELS) tests/xprop/tni_xprop_tb.sv
	mkdir -p $(XPROP_DIR)
	set -o pipefail; $(SIMULATE_SEEDED) $(call sim_top,tni_xprop_tb) $(sort $(wildcard tb/macros/*.sv)) \
	  $(XPROP_RTL) tests/xprop/tni_xprop_tb.sv +period_ns=$(XPROP_PERIOD) +label=RTL 2>&1 | tee $(XPROP_DIR)/rtl.log
	@test -f $(XPROP_NETLIST) || { echo "x after reset: no netlist $(XPROP_NETLIST)  FAIL"; exit 1; }
	set -o pipefail; $(SIMULATE_SEEDED) $(SIM_NETLIST_OPTIONS) $(call sim_top,tni_xprop_tb) \
	  $(CELL_MODELS) $(VT_MODELS) $(NETLIST_MACROS) $(XPROP_NETLIST) tests/xprop/tni_xprop_tb.sv \
	  +period_ns=$(XPROP_PERIOD) +label=netlist 2>&1 | tee $(XPROP_DIR)/netlist.log
	grep -qx 'XPROP PASS' $(XPROP_DIR)/rtl.log
	grep -qx 'XPROP PASS' $(XPROP_DIR)/netlist.log
	@stale="$(call newer_than,$(XPROP_NETLIST),$(XPROP_RTL))"; \
	if [ -n "$$stale" ]; then echo "x after reset: $(XPROP_NETLIST) is older than $$stale  FAIL"; exit 1; fi

# Ratios of the final layout. Until routing writes it, give
# RATIOS_DEF=build/pnr/2_place.def. PRE_HOLD_DEF, when set, names the layout
# just before hold repair, and every buffer added since counts as a hold buffer.
RATIOS_DEF ?= $(PNR_DIR)/6_final.def
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
PRE_HOLD_DEF ?=

check-ratios:
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; python3 signoff/layout_ratios.py --def $(RATIOS_DEF) --floorplan $(FLOORPLAN_DEF) \
	  $(if $(PRE_HOLD_DEF),--pre-hold $(PRE_HOLD_DEF)) --platform $(PLATFORM_DIR) 2>&1 | tee $(CHECKS_DIR)/ratios.log
