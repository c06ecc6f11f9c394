# Floorplan and placement of tni

include flow/config.mk

export FLOW_HOME PNR_NETLIST PNR_SDC PNR_THREADS
export PNR_RESULTS = $(PNR_DIR)

FLOW_SCRIPTS := flow/config.mk flow/settings.tcl flow/setup.tcl

.PHONY: floorplan place layout-picture check-floorplan

floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl $(FLOW_SCRIPTS) $(PNR_NETLIST) $(PNR_SDC)
	mkdir -p $(PNR_DIR)/logs
	rm -f $@
	set -o pipefail; $(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log
	test -f $@

$(PNR_DIR)/2_place.odb: $(PNR_DIR)/1_floorplan.odb flow/place.tcl flow/scan.tcl flow/spares.tcl $(FLOW_SCRIPTS)
	rm -f $@
	set -o pipefail; $(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/2_place.log
	test -f $@

# each stage writes its DEF beside its database
$(PNR_DIR)/1_floorplan.def: $(PNR_DIR)/1_floorplan.odb ;
$(PNR_DIR)/2_place.def: $(PNR_DIR)/2_place.odb ;

# the picture is drawn from the DEF by OpenROAD's own viewer
LAYOUT_DEF ?= $(PNR_DIR)/2_place.def
layout-picture: $(LAYOUT_DEF)
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_PNG=$(PNR_DIR)/layout_large.png \
		$(OPENROAD) flow/picture.tcl
	convert $(PNR_DIR)/layout_large.png -resize 1000x -colors 32 PNG8:doc/layout.png

check-floorplan: $(PNR_DIR)/2_place.odb
	python3 flow/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def \
		--placed $(PNR_DIR)/2_place.def

# Worst hold and setup paths at the engine buffers and across the clk and
# ctl_clk boundary, one corner a session like the clock report.
.PHONY: hold-paths
HOLD_PATHS_STAGE ?= 6_final
hold-paths: $(PNR_DIR)/$(HOLD_PATHS_STAGE).odb flow/hold_paths.tcl
	@for corner in ss ff; do \
	  CLOCK_STAGE=$(HOLD_PATHS_STAGE) CLOCK_CORNER=$$corner $(PNR) flow/hold_paths.tcl \
	    > $(PNR_DIR)/logs/hold_paths_$(HOLD_PATHS_STAGE)_$$corner.log 2>&1 || exit 1; \
	  grep -h -E '^(ss|ff) (hold|setup)' $(PNR_DIR)/logs/hold_paths_$(HOLD_PATHS_STAGE)_$$corner.log; \
	done
