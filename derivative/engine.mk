# Layout of the solver engine partition, tni_engine, and its views for the top

ENGINE_PNR := $(ENGINE_DIR)/pnr
ENGINE_VIEWS := $(ENGINE_DIR)/views
ENGINE_VIEW_WORK := $(ENGINE_DIR)/views-work
ENGINE_NETLIST := $(ENGINE_DIR)/synth/tni_engine.v
ENGINE_SCRIPTS := derivative/engine/settings.tcl derivative/engine/setup.tcl
ENGINE_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
ENGINE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeregfile_128x64.lef

# The engine's layout runs on four threads, so that its results do not
# depend on the machine.
$(ENGINE_DIR)/%: private PNR_THREADS = 4
engine-clock-report: private PNR_THREADS = 4

# every layout session gets the same inputs
ENGINE_RUN = ENGINE_RESULTS=$(ENGINE_PNR) ENGINE_NETLIST=$(ENGINE_NETLIST) ENGINE_SDC=$(ENGINE_FUNC_SDC) \
  FLOW_HOME=$(FLOW_HOME) PNR_THREADS=$(PNR_THREADS) $(PNR)

.PHONY: engine-floorplan engine-place engine-cts engine-route engine-final engine-views \
  engine-lef engine-clock-report engine-early

engine-floorplan: $(ENGINE_PNR)/1_floorplan.odb
engine-place: $(ENGINE_PNR)/2_place.odb
engine-cts: $(ENGINE_PNR)/3_cts.odb
engine-route: $(ENGINE_PNR)/5_droute.odb
engine-final: $(ENGINE_PNR)/6_final.def $(ENGINE_PNR)/6_final.gds

# floorplan, pins, scan flops and power grid
$(ENGINE_PNR)/1_floorplan.odb: $(ENGINE_NETLIST) $(ENGINE_FUNC_SDC) $(ENGINE_SCRIPTS) \
    derivative/engine/floorplan.tcl derivative/engine/scan.tcl derivative/engine/pdn.tcl
	mkdir -p $(ENGINE_PNR)/logs
	rm -f $@
	set -o pipefail; $(ENGINE_RUN) derivative/engine/floorplan.tcl 2>&1 | tee $(ENGINE_PNR)/logs/1_floorplan.log
	test -f $@
$(ENGINE_PNR)/1_floorplan.def: $(ENGINE_PNR)/1_floorplan.odb ;

# placement and scan segments
$(ENGINE_PNR)/2_place.odb: $(ENGINE_PNR)/1_floorplan.odb derivative/engine/place.tcl derivative/engine/scan.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; $(ENGINE_RUN) derivative/engine/place.tcl 2>&1 | tee $(ENGINE_PNR)/logs/2_place.log
	test -f $@
$(ENGINE_PNR)/2_place.def: $(ENGINE_PNR)/2_place.odb ;

# The tree is built in one session and balanced in the next, as the flat
# block's is.
$(ENGINE_PNR)/3_cts_tree.odb: $(ENGINE_PNR)/2_place.odb derivative/engine/cts.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; $(ENGINE_RUN) derivative/engine/cts.tcl 2>&1 | tee $(ENGINE_PNR)/logs/3_cts_tree.log
	test -f $@

$(ENGINE_PNR)/3_cts.odb: $(ENGINE_PNR)/3_cts_tree.odb derivative/engine/clock_balance.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; $(ENGINE_RUN) derivative/engine/clock_balance.tcl 2>&1 | tee $(ENGINE_PNR)/logs/3_cts.log
	test -f $@
$(ENGINE_PNR)/3_cts.def: $(ENGINE_PNR)/3_cts.odb ;

# routing on M1 to M5
$(ENGINE_PNR)/4_route.odb: $(ENGINE_PNR)/3_cts.odb derivative/engine/route.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; ROUTE_STEP=global $(ENGINE_RUN) derivative/engine/route.tcl 2>&1 | tee $(ENGINE_PNR)/logs/4_route.log
	test -f $@

$(ENGINE_PNR)/5_droute.odb: $(ENGINE_PNR)/4_route.odb derivative/engine/route.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; ROUTE_STEP=detailed $(ENGINE_RUN) derivative/engine/route.tcl 2>&1 | tee $(ENGINE_PNR)/logs/5_droute.log
	test -f $@
$(ENGINE_PNR)/5_droute.def: $(ENGINE_PNR)/5_droute.odb ;

# fill, final database, DEF, netlist and parasitics
$(ENGINE_PNR)/6_final.odb: $(ENGINE_PNR)/5_droute.odb derivative/engine/finish.tcl $(ENGINE_SCRIPTS)
	rm -f $@
	set -o pipefail; $(ENGINE_RUN) derivative/engine/finish.tcl 2>&1 | tee $(ENGINE_PNR)/logs/6_final.log
	test -f $@
$(ENGINE_PNR)/6_final.def $(ENGINE_PNR)/6_final.v: $(ENGINE_PNR)/6_final.odb ;

# GDS from the final DEF and the cells' own layouts. The fakeregfile has no
# layout and stays an empty black box, as in the flat block.
$(ENGINE_PNR)/6_final.gds: $(ENGINE_PNR)/6_final.def flow/gds.py
	rm -f $@
	klayout -zz -rd def=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(ENGINE_LEFS)" -rd layouts="$(ENGINE_CELL_GDS)" \
	  -rd black_boxes='fake.*' -r flow/gds.py 2>&1 | tee $(ENGINE_PNR)/logs/6_final_gds.log
	test -f $@

# Views for the top: LEF, Liberty and parasitics at each corner, the final
# netlist and the GDS. They come from the final stage, and
# ENGINE_VIEW_STAGE=1_floorplan gives the top an early LEF with the final
# outline, pins and straps.
ENGINE_VIEW_STAGE ?= 6_final
ENGINE_VIEW_ODB := $(ENGINE_PNR)/$(ENGINE_VIEW_STAGE).odb
ENGINE_VIEW_CORNERS := ss tt ff
ENGINE_VIEW_FILES := $(addprefix $(ENGINE_VIEWS)/,tni_engine.lef tni_engine.v tni_engine.gds) \
  $(foreach corner,$(ENGINE_VIEW_CORNERS),$(ENGINE_VIEWS)/tni_engine_$(corner).lib $(ENGINE_VIEWS)/tni_engine_$(corner).spef)

engine-views: $(ENGINE_VIEW_FILES)
engine-lef: $(ENGINE_VIEWS)/tni_engine.lef

# The trimmed LEF is read back by the router before it takes the view's
# place.
$(ENGINE_VIEWS)/tni_engine.lef: $(ENGINE_VIEW_ODB) derivative/engine/abstract.tcl derivative/engine/lef_abstract.py \
    derivative/engine/lef_readback.tcl
	mkdir -p $(@D) $(ENGINE_VIEW_WORK)
	ENGINE_VIEW_ODB=$< ENGINE_LEF=$(ENGINE_VIEW_WORK)/tni_engine_raw.lef FLOW_HOME=$(FLOW_HOME) \
	  $(PNR) derivative/engine/abstract.tcl > $(ENGINE_VIEW_WORK)/abstract.log 2>&1 \
	  || { tail -n 20 $(ENGINE_VIEW_WORK)/abstract.log; exit 1; }
	python3 derivative/engine/lef_abstract.py --raw $(ENGINE_VIEW_WORK)/tni_engine_raw.lef \
	  --out $(ENGINE_VIEW_WORK)/tni_engine.lef --source $<
	ENGINE_LEF=$(ENGINE_VIEW_WORK)/tni_engine.lef FLOW_HOME=$(FLOW_HOME) $(PNR) derivative/engine/lef_readback.tcl \
	  > $(ENGINE_VIEW_WORK)/lef_readback.log 2>&1 || { tail -n 20 $(ENGINE_VIEW_WORK)/lef_readback.log; exit 1; }
	grep -h 'read back' $(ENGINE_VIEW_WORK)/lef_readback.log
	cp $(ENGINE_VIEW_WORK)/tni_engine.lef $@

$(ENGINE_VIEWS)/tni_engine.v: $(ENGINE_PNR)/$(ENGINE_VIEW_STAGE).v
	mkdir -p $(@D)
	@! grep -q -E '^\s*(TAPCELL|FILLER|DECAP)' $< || { echo "engine views: $< holds fill or tap cells  FAIL"; exit 1; }
	cp $< $@

$(ENGINE_VIEWS)/tni_engine.gds: $(ENGINE_PNR)/$(ENGINE_VIEW_STAGE).gds
	mkdir -p $(@D)
	cp $< $@

# one extraction and one model a corner, each in a session of its own
$(ENGINE_VIEWS)/tni_engine_%.spef: $(ENGINE_VIEW_ODB) derivative/engine/spef.tcl $(ENGINE_SCRIPTS)
	mkdir -p $(@D) $(ENGINE_VIEW_WORK)
	ENGINE_VIEW_CORNER=$* ENGINE_VIEW_ODB=$< ENGINE_SPEF=$@ $(ENGINE_RUN) derivative/engine/spef.tcl \
	  > $(ENGINE_VIEW_WORK)/spef_$*.log 2>&1 || { tail -n 20 $(ENGINE_VIEW_WORK)/spef_$*.log; exit 1; }

$(ENGINE_VIEWS)/tni_engine_%.lib: $(ENGINE_VIEW_ODB) $(ENGINE_VIEWS)/tni_engine_%.spef $(ENGINE_FUNC_SDC) \
    derivative/engine/model.tcl $(ENGINE_SCRIPTS)
	ENGINE_VIEW_CORNER=$* ENGINE_VIEW_ODB=$< ENGINE_SPEF=$(ENGINE_VIEWS)/tni_engine_$*.spef ENGINE_LIB=$@ \
	  $(ENGINE_RUN) derivative/engine/model.tcl > $(ENGINE_VIEW_WORK)/model_$*.log 2>&1 \
	  || { tail -n 20 $(ENGINE_VIEW_WORK)/model_$*.log; exit 1; }

# The engine's own clock report, from its clk pin, at SS and FF, one corner
# a session. It takes the layout as it stands.
ENGINE_CLOCK_STAGE ?= 6_final
engine-clock-report: derivative/engine/clock_report.tcl
	@test -f $(ENGINE_PNR)/$(ENGINE_CLOCK_STAGE).odb || { echo "engine clock report: no $(ENGINE_PNR)/$(ENGINE_CLOCK_STAGE).odb"; exit 1; }
	@status=0; \
	for corner in ss ff; do \
	  CLOCK_STAGE=$(ENGINE_CLOCK_STAGE) CLOCK_CORNER=$$corner $(ENGINE_RUN) derivative/engine/clock_report.tcl \
	    > $(ENGINE_PNR)/logs/clock_$(ENGINE_CLOCK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep -h -E '^engine-clock|Error' $(ENGINE_PNR)/logs/clock_$(ENGINE_CLOCK_STAGE)_$$corner.log; \
	done; \
	exit $$status

# sign-off's early checks on the placed layout, with the scan segments
# stitched
ENGINE_EARLY_OUT ?= $(ENGINE_DIR)/signoff-early
engine-early: $(ENGINE_PNR)/2_place.def
	signoff run signoff/$(ENGINE_LEVEL).toml -D build=$(BUILD) --early $< --out $(ENGINE_EARLY_OUT)
