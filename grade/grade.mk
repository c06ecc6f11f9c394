# Faster grade of the six-engine derivative at 1.2 GHz: levels tni_engine_1200
# and tni6_1200, built by the derivative's rules in folders of their own

GRADE_DIR := $(BUILD)/tni6_1200
GRADE_ENGINE_DIR := $(BUILD)/tni_engine_1200

# The grade's RTL patches apply after release 2.0's, in name order.
GRADE_PATCHES := $(sort $(wildcard grade/[0-9][0-9]-*.patch))

# Every grade target is the derivative's own target in a make of its own,
# with the grade's folders, copy, constraints, sign-off levels and the
# placement groups of the top's port stages. The shift constraints hold
# nothing that depends on the functional period, so both levels keep
# release 2.0's. The hand-off's pessimistic bound is the setup uncertainty
# of clk.
GRADE_VARIABLES = TNI6_DIR=$(GRADE_DIR) ENGINE_DIR=$(GRADE_ENGINE_DIR) \
  "TNI6_PATCHES=$(TNI6_PATCHES) $(GRADE_PATCHES)" \
  FUNC_SDC=constraints/func_1200.sdc ENGINE_FUNC_SDC=constraints/engine_func_1200.sdc \
  TNI6_LEVEL=tni6_1200 ENGINE_LEVEL=tni_engine_1200 \
  H6_DIR=$(BUILD)/handoff-tni6_1200 H6_WORK=$(BUILD)/handoff-tni6_1200-work H6_PESSIMISTIC_PS=24.99 \
  TNI6_PICTURE_PNG=doc/tni6_1200_layout.png XPROP_PERIOD=$(GRADE_PERIOD) \
  TNI6_PLACE_GROUPS=grade/place_groups.tcl TNI6_PIN_PLACEMENT=grade/tni6_pins.tcl
GRADE_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/tni6_1200.json'))['clocks'][0]['period_ns'])")
grade_make = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

GRADE_TOP_STEPS := src synth floorplan place cts route droute eco final early check-floorplan \
  trial-route picture bumps top-clock-report engine-views equiv equiv-routed bench xprop \
  checks flat-views flat-timing clock-report scan ratios coupling formal paths
GRADE_ENGINE_STEPS := synth floorplan place cts route final views lef clock-report early \
  equiv equiv-routed bench paths
GRADE_TARGETS := $(addprefix tni6_1200-,$(GRADE_TOP_STEPS)) $(addprefix engine_1200-,$(GRADE_ENGINE_STEPS))

.PHONY: $(GRADE_TARGETS) signoff-tni6_1200 handoff-tni6_1200 grade

$(addprefix tni6_1200-,$(GRADE_TOP_STEPS)): tni6_1200-%:
	+$(grade_make) tni6-$*

$(addprefix engine_1200-,$(GRADE_ENGINE_STEPS)): engine_1200-%:
	+$(grade_make) engine-$*

signoff-tni6_1200:
	+$(grade_make) signoff-tni6

handoff-tni6_1200:
	+$(grade_make) handoff-tni6

# any other goal of the derivative's rules, such as a file:
# make grade GOALS=build/tni6_1200/pnr/2_place.v
grade:
	+$(grade_make) $(GOALS)

# Worst setup path to every endpoint of a placed level at SS, grouped by
# class. The placement is taken as it stands.
ENGINE_PATHS_REPORT := $(ENGINE_DIR)/pnr/reports/2_place_paths.rpt
TNI6_PATHS_REPORT := $(TNI6_DIR)/pnr/reports/2_place_paths.rpt

.PHONY: engine-paths tni6-paths

engine-paths: private PNR_THREADS = 4
engine-paths: grade/paths.tcl grade/path_classes.py
	@test -f $(ENGINE_DIR)/pnr/2_place.odb || { echo "engine paths: no $(ENGINE_DIR)/pnr/2_place.odb  FAIL"; exit 1; }
	rm -f $(ENGINE_PATHS_REPORT)
	PATHS_LEVEL=engine PATHS_REPORT=$(ENGINE_PATHS_REPORT) $(ENGINE_RUN) grade/paths.tcl \
	  > $(ENGINE_DIR)/pnr/logs/2_place_paths.log 2>&1 || { tail -n 20 $(ENGINE_DIR)/pnr/logs/2_place_paths.log; exit 1; }
	python3 grade/path_classes.py --level engine --report $(ENGINE_LEVEL)=$(ENGINE_PATHS_REPORT) \
	  --out $(ENGINE_DIR)/pnr/reports/2_place_classes.txt

tni6-paths: private PNR_THREADS = $(TNI6_THREADS)
tni6-paths: grade/paths.tcl grade/path_classes.py
	@test -f $(TNI6_PNR)/2_place.odb || { echo "tni6 paths: no $(TNI6_PNR)/2_place.odb  FAIL"; exit 1; }
	rm -f $(TNI6_PATHS_REPORT)
	set -o pipefail; $(tni6_env) PATHS_LEVEL=top PATHS_REPORT=$(TNI6_PATHS_REPORT) $(PNR) grade/paths.tcl \
	  > $(TNI6_PNR)/logs/2_place_paths.log 2>&1 || { tail -n 20 $(TNI6_PNR)/logs/2_place_paths.log; exit 1; }
	python3 grade/path_classes.py --level top --report $(TNI6_LEVEL)=$(TNI6_PATHS_REPORT) \
	  --out $(TNI6_PNR)/reports/2_place_classes.txt

# The grade's classes beside the reference's, release 2.0's netlists placed
# by the same scripts at 0.952 ns ('make engine-paths tni6-paths'), from the
# reports as they stand
GRADE_CLASSES_DIR := $(GRADE_DIR)/classes

.PHONY: grade-classes
grade-classes: grade/path_classes.py
	mkdir -p $(GRADE_CLASSES_DIR)
	python3 grade/path_classes.py --level engine --report tni_engine_1200=$(GRADE_ENGINE_DIR)/pnr/reports/2_place_paths.rpt \
	  --report tni_engine=$(BUILD)/tni_engine/pnr/reports/2_place_paths.rpt --out $(GRADE_CLASSES_DIR)/engine.txt
	python3 grade/path_classes.py --level top --report tni6_1200=$(GRADE_DIR)/pnr/reports/2_place_paths.rpt \
	  --report tni6=$(BUILD)/tni6/pnr/reports/2_place_paths.rpt --out $(GRADE_CLASSES_DIR)/top.txt
	cat $(GRADE_CLASSES_DIR)/engine.txt $(GRADE_CLASSES_DIR)/top.txt > $(GRADE_CLASSES_DIR)/classes.txt

# Release 2.0's pin positions, which the grade keeps so that it drops into
# 2.0's place. The file is committed, and this writes it again from 2.0's
# floorplan.
.PHONY: grade-pins
grade-pins: $(TNI6_DIR)/pnr/1_floorplan.def grade/pins_from_def.py
	python3 grade/pins_from_def.py --def $< --out grade/tni6_pins.tcl
