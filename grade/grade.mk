# Faster grade of the six-engine derivative at 1.2 GHz: levels tni_engine_1200
# and tni6_1200, built by the derivative's rules in folders of their own

GRADE_DIR := $(BUILD)/tni6_1200
GRADE_ENGINE_DIR := $(BUILD)/tni_engine_1200

# The grade's RTL patches apply after release 2.0's, in name order.
GRADE_PATCHES := $(sort $(wildcard grade/[0-9][0-9]-*.patch))

# Every grade target is the derivative's own target in a make of its own,
# with the grade's folders, copy, constraints and sign-off levels. The shift
# constraints hold nothing that depends on the functional period, so both
# levels keep release 2.0's. The hand-off's pessimistic bound is the setup
# uncertainty of clk.
GRADE_VARIABLES = TNI6_DIR=$(GRADE_DIR) ENGINE_DIR=$(GRADE_ENGINE_DIR) \
  "TNI6_PATCHES=$(TNI6_PATCHES) $(GRADE_PATCHES)" \
  FUNC_SDC=constraints/func_1200.sdc ENGINE_FUNC_SDC=constraints/engine_func_1200.sdc \
  TNI6_LEVEL=tni6_1200 ENGINE_LEVEL=tni_engine_1200 \
  H6_DIR=$(BUILD)/handoff-tni6_1200 H6_WORK=$(BUILD)/handoff-tni6_1200-work H6_PESSIMISTIC_PS=24.99 \
  TNI6_PICTURE_PNG=doc/tni6_1200_layout.png XPROP_PERIOD=$(GRADE_PERIOD)
GRADE_PERIOD = $(shell python3 -c "import json; print(json.load(open('designs/tni6_1200.json'))['clocks'][0]['period_ns'])")
grade_make = $(MAKE) --no-print-directory $(GRADE_VARIABLES)

GRADE_TOP_STEPS := src synth floorplan place cts route droute eco final early check-floorplan \
  trial-route picture bumps top-clock-report engine-views equiv equiv-routed bench xprop \
  checks flat-views flat-timing clock-report scan ratios coupling formal
GRADE_ENGINE_STEPS := synth floorplan place cts route final views lef clock-report early \
  equiv equiv-routed bench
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
