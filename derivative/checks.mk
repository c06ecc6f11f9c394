# Own checks of tni6 across its two levels: flat timing, the clock report
# over both levels, the scan shift through all 16 chains and the layout
# ratios of each level and of the block. They take both layouts as they
# stand and never start a layout step themselves, and a missing input fails.

TNI6_CHECKS_DIR ?= $(TNI6_DIR)/checks
TNI6_FINAL_DEF ?= $(TNI6_DIR)/pnr/6_final.def
TNI6_SCAN_ORDER ?= $(TNI6_DIR)/pnr/6_final_scan_chains.txt
ENGINE_VIEWS ?= $(ENGINE_DIR)/views
ENGINE_LEF ?= $(ENGINE_VIEWS)/tni_engine.lef
ENGINE_FINAL_NETLIST ?= $(ENGINE_VIEWS)/tni_engine.v
ENGINE_SCAN_ORDER ?= $(ENGINE_DIR)/pnr/6_final_scan_chains.txt
engine_spef = $(ENGINE_VIEWS)/tni_engine_$(1).spef

FLAT_VIEWS := $(TNI6_CHECKS_DIR)/views
FLAT_TOP_NETLIST := $(FLAT_VIEWS)/tni6.v
flat_top_spef = $(FLAT_VIEWS)/tni6_$(1).spef
FLAT_DIR := $(TNI6_CHECKS_DIR)/flat
FLAT_MODES := func shift
flat_sdc = $(if $(filter shift,$(1)),$(SHIFT_SDC),$(FUNC_SDC))
FLAT_CORNERS := ss tt ff
CLOCK6_DIR := $(TNI6_CHECKS_DIR)/clock
CLOCK6_CORNERS := ss ff
SCAN6_DIR := $(TNI6_CHECKS_DIR)/scan

# every session gets both levels' netlists and one corner's parasitics
flat_env = FLAT_CORNER=$(1) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(call flat_top_spef,$(1)) \
  FLAT_ENGINE_NETLIST=$(ENGINE_FINAL_NETLIST) FLAT_ENGINE_SPEF=$(call engine_spef,$(1))

.PHONY: tni6-checks tni6-flat-views tni6-flat-timing tni6-clock-report tni6-scan tni6-ratios

# every check runs, and any failure fails the whole
tni6-checks:
	@status=0; \
	for check in tni6-flat-timing tni6-clock-report tni6-scan tni6-ratios; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The top's netlist and parasitics, from its final DEF. They are made again
# whenever the DEF or the engine's LEF is newer, or named differently from
# the last time, and the DEF is not a prerequisite, so that these checks
# never start the top's layout.
FLAT_VIEW_FILES := $(FLAT_TOP_NETLIST) $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)))
FLAT_VIEW_SOURCE := $(FLAT_VIEWS)/source.txt

tni6-flat-views:
	@for input in $(TNI6_FINAL_DEF) $(ENGINE_LEF); do \
	  test -f $$input || { echo "tni6 checks: no $$input  FAIL"; exit 1; }; \
	done
	@source="def $(abspath $(TNI6_FINAL_DEF)) lef $(abspath $(ENGINE_LEF))"; \
	fresh=1; \
	for view in $(FLAT_VIEW_FILES) $(FLAT_VIEW_SOURCE); do \
	  if [ ! -s $$view ] || [ $(TNI6_FINAL_DEF) -nt $$view ] || [ $(ENGINE_LEF) -nt $$view ]; then fresh=0; fi; \
	done; \
	if [ $$fresh = 1 ] && [ "$$(cat $(FLAT_VIEW_SOURCE))" = "$$source" ]; then \
	  echo "tni6 checks: the top's netlist and parasitics are newer than $(TNI6_FINAL_DEF)"; exit 0; \
	fi; \
	mkdir -p $(FLAT_VIEWS); \
	rm -f $(FLAT_VIEW_FILES) $(FLAT_VIEW_SOURCE); \
	TOP_DEF=$(TNI6_FINAL_DEF) ENGINE_LEF=$(ENGINE_LEF) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  TOP_SPEFS="$(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)))" \
	  $(PNR) derivative/checks/top_views.tcl > $(FLAT_VIEWS)/top_views.log 2>&1 \
	  || { tail -n 20 $(FLAT_VIEWS)/top_views.log; echo "tni6 checks: the top's views failed  FAIL"; exit 1; }; \
	echo "$$source" > $(FLAT_VIEW_SOURCE); \
	grep '^top views:' $(FLAT_VIEWS)/top_views.log

# Flat timing: every mode at every corner, one session each. A session that
# fails leaves no report, and the summary then fails on it.
tni6-flat-timing: tni6-flat-views
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for pair in $(foreach mode,$(FLAT_MODES),$(mode):$(call flat_sdc,$(mode))); do \
	  mode=$${pair%%:*}; \
	  for corner in $(FLAT_CORNERS); do \
	    session=$(FLAT_DIR)/$${mode}_$$corner; \
	    rm -f $$session.rpt $$session.paths; \
	    $(call flat_env,$$corner) FLAT_MODE=$$mode FLAT_SDC=$${pair#*:} \
	      FLAT_REPORT=$$session.rpt FLAT_PATHS=$$session.paths \
	      $(PNR) derivative/checks/flat_timing.tcl > $$session.log 2>&1 \
	      || { status=1; rm -f $$session.rpt; grep -h -E '^(Error|\[ERROR)' $$session.log | head -n 5; }; \
	    grep -h -E '^flat: (setup|hold) wns' $$session.log | sed "s/^flat:/flat: $$mode $$corner/"; \
	  done; \
	done; \
	python3 derivative/checks/reports.py timing \
	  $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),--report $(mode)_$(corner)=$(FLAT_DIR)/$(mode)_$(corner).rpt)) \
	  --out $(FLAT_DIR)/summary.txt > $(FLAT_DIR)/summary.log || status=1; \
	grep -E 'FAIL$$|^flat timing:' $(FLAT_DIR)/summary.txt; \
	exit $$status

# Insertion and skew over both levels at SS and FF, in func, one corner a
# session since with both loaded the divided clock mixes their latencies.
tni6-clock-report: tni6-flat-views
	@mkdir -p $(CLOCK6_DIR)
	@status=0; \
	for corner in $(CLOCK6_CORNERS); do \
	  rm -f $(CLOCK6_DIR)/clock_$$corner.rpt; \
	  $(call flat_env,$$corner) FLAT_SDC=$(FUNC_SDC) CLOCK_REPORT=$(CLOCK6_DIR)/clock_$$corner.rpt \
	    $(PNR) derivative/checks/clock_report.tcl > $(CLOCK6_DIR)/clock_$$corner.log 2>&1 || status=1; \
	  grep -h -E '^(Error|\[ERROR)' $(CLOCK6_DIR)/clock_$$corner.log | head -n 5; \
	done; \
	python3 derivative/checks/reports.py clock \
	  $(foreach corner,$(CLOCK6_CORNERS),--report $(corner)=$(CLOCK6_DIR)/clock_$(corner).rpt) \
	  --out $(CLOCK6_DIR)/summary.txt > $(CLOCK6_DIR)/summary.log || status=1; \
	grep -E 'FAIL$$|^clock report:' $(CLOCK6_DIR)/summary.txt; \
	exit $$status

# Scan shift through all 16 chains of the two-level netlist: the top's
# netlist from its final DEF and the engine's final netlist as tni_engine.
# The chain table comes from both order files, an engine segment counted at
# its own length.
tni6-scan: SIM_THREADS = $(CHECK_SIM_THREADS)
tni6-scan: $(VT_MODELS) tests/scan/tni_scan_tb.sv derivative/checks/scan_chains.py tni6-flat-views
	@for input in $(TNI6_SCAN_ORDER) $(ENGINE_SCAN_ORDER) $(ENGINE_FINAL_NETLIST); do \
	  test -f $$input || { echo "tni6 scan: no $$input  FAIL"; exit 1; }; \
	done
	mkdir -p $(SCAN6_DIR)
	rm -f $(SCAN6_DIR)/chains.svh $(SCAN6_DIR)/shift.log
	python3 derivative/checks/scan_chains.py --order $(TNI6_SCAN_ORDER) --engine-order $(ENGINE_SCAN_ORDER) \
	  --netlist $(FLAT_TOP_NETLIST) --engine-netlist $(ENGINE_FINAL_NETLIST) \
	  --out $(SCAN6_DIR)/chains.svh | tee $(SCAN6_DIR)/order.log; exit $${PIPESTATUS[0]}
	set -o pipefail; $(SIMULATE_SEEDED) $(SIM_NETLIST_OPTIONS) $(call sim_include,$(SCAN6_DIR)) \
	  $(call sim_top,tni_scan_tb) $(CELL_MODELS) $(VT_MODELS) $(NETLIST_MACROS) $(FLAT_TOP_NETLIST) \
	  $(ENGINE_FINAL_NETLIST) tests/scan/tni_scan_tb.sv 2>&1 | tee $(SCAN6_DIR)/shift.log
	grep -qx 'SCAN PASS' $(SCAN6_DIR)/shift.log

# Hold buffers, SLVT share and utilization of both levels, and of the block
# with the engine's cells six times, from the final and floorplan DEFs.
TNI6_FLOORPLAN_DEF ?= $(TNI6_DIR)/pnr/1_floorplan.def
ENGINE_FINAL_DEF ?= $(ENGINE_DIR)/pnr/6_final.def
ENGINE_FLOORPLAN_DEF ?= $(ENGINE_DIR)/pnr/1_floorplan.def
RATIOS6_DIR := $(TNI6_CHECKS_DIR)/ratios

tni6-ratios: derivative/checks/ratios.py signoff/layout_ratios.py
	@mkdir -p $(RATIOS6_DIR)
	set -o pipefail; python3 derivative/checks/ratios.py --top-def $(TNI6_FINAL_DEF) \
	  --top-floorplan $(TNI6_FLOORPLAN_DEF) --engine-def $(ENGINE_FINAL_DEF) \
	  --engine-floorplan $(ENGINE_FLOORPLAN_DEF) --platform $(PLATFORM_DIR) 2>&1 | tee $(RATIOS6_DIR)/ratios.log

# Coupling of the top's wires into the engines, measured once on built
# layouts: each engine's final layout extracted at SS and FF with the top's
# wires over that instance (M6 to M9, signal wires and straps) as grounded
# neighbours, then flat timing in func with each engine's own parasitics,
# beside the plain flat timing. It reports the slack change and fails only
# where an input, an extraction or a report is missing; it is not part of
# tni6-checks.
COUPLING_DIR := $(TNI6_CHECKS_DIR)/coupling
COUPLING_CORNERS := ss ff
ENGINE_FINAL_ODB ?= $(ENGINE_DIR)/pnr/6_final.odb
coupling_spefs = $(foreach index,0 1 2 3 4 5,$(COUPLING_DIR)/engine$(index)_$(1).spef)

.PHONY: tni6-coupling
tni6-coupling: tni6-flat-views derivative/checks/top_wires.py derivative/checks/coupling.tcl \
    derivative/checks/coupling.py
	@for input in $(TNI6_FINAL_DEF) $(ENGINE_FINAL_ODB) $(ENGINE_LEF); do \
	  test -f $$input || { echo "tni6 coupling: no $$input  FAIL"; exit 1; }; \
	done
	rm -rf $(COUPLING_DIR)
	mkdir -p $(COUPLING_DIR)/work
	python3 derivative/checks/top_wires.py --def $(TNI6_FINAL_DEF) --tech-lef $(TECH_LEF) \
	  --engine-lef $(ENGINE_LEF) --out $(COUPLING_DIR)/top_wires | tee $(COUPLING_DIR)/top_wires.log
	@for corner in $(COUPLING_CORNERS); do \
	  for index in 0 1 2 3 4 5; do \
	    COUPLING_CORNER=$$corner COUPLING_RECTS=$(COUPLING_DIR)/top_wires$$index.tcl \
	      COUPLING_SPEF=$(COUPLING_DIR)/engine$${index}_$$corner.spef ENGINE_VIEW_ODB=$(ENGINE_FINAL_ODB) \
	      ENGINE_RESULTS=$(COUPLING_DIR)/work FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) \
	      $(PNR) derivative/checks/coupling.tcl > $(COUPLING_DIR)/engine$${index}_$$corner.log 2>&1 \
	      || { tail -n 20 $(COUPLING_DIR)/engine$${index}_$$corner.log; exit 1; }; \
	  done; \
	  $(call flat_env,$$corner) FLAT_MODE=func FLAT_SDC=$(FUNC_SDC) \
	    FLAT_ENGINE_SPEFS="$(call coupling_spefs,$$corner)" \
	    FLAT_REPORT=$(COUPLING_DIR)/func_$$corner.rpt FLAT_PATHS=$(COUPLING_DIR)/func_$$corner.paths \
	    $(PNR) derivative/checks/flat_timing.tcl > $(COUPLING_DIR)/func_$$corner.log 2>&1 \
	    || { grep -h -E '^(Error|\[ERROR)' $(COUPLING_DIR)/func_$$corner.log | head -n 5; exit 1; }; \
	done
	python3 derivative/checks/coupling.py \
	  $(foreach corner,$(COUPLING_CORNERS),--plain $(corner)=$(FLAT_DIR)/func_$(corner).rpt \
	    --coupled $(corner)=$(COUPLING_DIR)/func_$(corner).rpt) \
	  $(foreach corner,$(COUPLING_CORNERS),--spefs $(corner)="$(call engine_spef,$(corner)) $(call coupling_spefs,$(corner))") \
	  --out $(COUPLING_DIR)/summary.txt
