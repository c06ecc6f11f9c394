# Layout of the six-engine top, tni6, around six copies of the hardened
# engine. ENGINE_DIR holds the engine's layout and its views.

TNI6_PNR := $(TNI6_DIR)/pnr
TNI6_NETLIST := $(TNI6_DIR)/synth/tni.v
TNI6_THREADS ?= 6
TNI6_ROUTE_THREADS ?= 8
# the router's own settings, from the tools' folder
TNI6_PNR_HOOKS ?=

ENGINE_VIEWS := $(ENGINE_DIR)/views
ENGINE_LEF ?= $(ENGINE_VIEWS)/tni_engine.lef
ENGINE_LIB_SS ?= $(ENGINE_VIEWS)/tni_engine_ss.lib
ENGINE_LIB_FF ?= $(ENGINE_VIEWS)/tni_engine_ff.lib
ENGINE_GDS ?= $(ENGINE_VIEWS)/tni_engine.gds
ENGINE_FINAL_NETLIST ?= $(ENGINE_VIEWS)/tni_engine.v

TNI6_SCRIPTS := derivative/top/settings.tcl derivative/top/setup.tcl
TNI6_LAYOUT_SCRIPTS := $(TNI6_SCRIPTS) derivative/top/corners.tcl

# The engine's views are the engine flow's results, which this flow never
# builds. Each stage reads a copy in the top's folder, renewed only when the
# view's content changes, so that a new engine view starts the stages again
# from the first that reads it. The LEF must exist. Without the Liberty
# views the engine's pins are untimed, and every timing report says so.
TNI6_ENGINE := $(TNI6_PNR)/engine
.PHONY: tni6-engine-views
$(TNI6_ENGINE)/%: tni6-engine-views ;
tni6-engine-views:
	mkdir -p $(TNI6_ENGINE)
	@test -f $(ENGINE_LEF) || { echo "tni6: no engine LEF $(ENGINE_LEF)"; exit 1; }
	@for pair in $(ENGINE_LEF):tni_engine.lef $(ENGINE_LIB_SS):tni_engine_ss.lib \
	    $(ENGINE_LIB_FF):tni_engine_ff.lib $(ENGINE_GDS):tni_engine.gds \
	    $(ENGINE_FINAL_NETLIST):tni_engine.v $(ENGINE_DIR)/synth/tni_engine.v:tni_engine_synth.v; do \
	  view=$${pair%:*}; copy=$(TNI6_ENGINE)/$${pair#*:}; \
	  if [ ! -f $$view ]; then rm -f $$copy; \
	  elif ! cmp -s $$view $$copy; then cp $$view $$copy; echo "tni6: engine view $$view renewed"; fi; \
	done

# Every stage gets its inputs through the environment, as the flat flow's.
tni6_env = PNR_RESULTS=$(TNI6_PNR) PNR_NETLIST=$(TNI6_NETLIST) PNR_SDC=$(FUNC_SDC) \
  ENGINE_LEF=$(TNI6_ENGINE)/tni_engine.lef ENGINE_LIB_SS=$(TNI6_ENGINE)/tni_engine_ss.lib \
  ENGINE_LIB_FF=$(TNI6_ENGINE)/tni_engine_ff.lib ENGINE_NETLIST=$(TNI6_ENGINE)/tni_engine_synth.v \
  ENGINE_FINAL_NETLIST=$(TNI6_ENGINE)/tni_engine.v PNR_HOOKS=$(TNI6_PNR_HOOKS)
tni6_run = set -o pipefail; $(tni6_env) $(1) $(PNR) derivative/top/$(2) 2>&1 | tee $(TNI6_PNR)/logs/$(3).log

.PHONY: tni6-floorplan tni6-place tni6-cts tni6-route tni6-droute tni6-eco tni6-final \
  tni6-early tni6-check-floorplan tni6-picture tni6-trial-route tni6-top-clock-report tni6-bumps

tni6-floorplan: $(TNI6_PNR)/1_floorplan.odb
tni6-place: $(TNI6_PNR)/2_place.odb
tni6-cts: $(TNI6_PNR)/3_cts.odb
tni6-route: $(TNI6_PNR)/4_route.odb
tni6-droute: $(TNI6_PNR)/5_droute.odb
tni6-eco: $(TNI6_PNR)/5_eco.odb
tni6-final: $(TNI6_PNR)/6_final.def $(TNI6_PNR)/6_final.gds

# A grade may give the floorplan a Tcl file of pin positions. Without one
# the pins are placed as before.
TNI6_PIN_PLACEMENT ?=
$(TNI6_PNR)/1_floorplan.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/1_floorplan.odb: derivative/top/floorplan.tcl derivative/top/pdn.tcl flow/scan.tcl \
    $(TNI6_SCRIPTS) $(TNI6_NETLIST) $(FUNC_SDC) $(TNI6_ENGINE)/tni_engine.lef $(TNI6_PIN_PLACEMENT)
	mkdir -p $(TNI6_PNR)/logs
	rm -f $@
	$(call tni6_run,$(if $(TNI6_PIN_PLACEMENT),PIN_PLACEMENT=$(TNI6_PIN_PLACEMENT)),floorplan.tcl,1_floorplan)
	test -f $@

# A grade may give the placement a Tcl file of placement groups. Without
# one the stage runs exactly as before.
TNI6_PLACE_GROUPS ?=
$(TNI6_PNR)/2_place.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/2_place.odb: $(TNI6_PNR)/1_floorplan.odb derivative/top/place.tcl derivative/top/scan.tcl \
    flow/scan.tcl $(TNI6_SCRIPTS) $(TNI6_ENGINE)/tni_engine_ss.lib $(TNI6_ENGINE)/tni_engine.v $(TNI6_PLACE_GROUPS)
	rm -f $@
	$(call tni6_run,$(if $(TNI6_PLACE_GROUPS),PLACE_GROUPS=$(TNI6_PLACE_GROUPS)),place.tcl,2_place)
	test -f $@

# The tree is built in one session and balanced in the next, as in the flat
# flow.
$(TNI6_PNR)/3_cts_tree.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/3_cts_tree.odb: $(TNI6_PNR)/2_place.odb derivative/top/cts.tcl $(TNI6_LAYOUT_SCRIPTS) \
    $(TNI6_ENGINE)/tni_engine_ff.lib
	rm -f $@
	$(call tni6_run,,cts.tcl,3_cts_tree)
	test -f $@

# The tree is balanced twice. A trial balance on the placement's estimate
# is routed as the flow routes, in a folder of its own, and each branch's
# and macro pin's routed offset from its estimate then corrects the targets
# of the balance that the flow keeps.
TNI6_TRIAL := $(TNI6_PNR)/trial
$(TNI6_TRIAL)/3_cts.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_TRIAL)/3_cts.odb: $(TNI6_PNR)/3_cts_tree.odb derivative/top/clock_balance.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -rf $(TNI6_TRIAL)
	mkdir -p $(TNI6_TRIAL)
	cp $< $(TNI6_PNR)/clock_taps.tcl $(TNI6_PNR)/3_cts_sram_clocks.txt $(TNI6_TRIAL)
	$(call tni6_run,PNR_RESULTS=$(TNI6_TRIAL) BALANCE_STAGE=3_cts CLOCK_OFFSETS=,clock_balance.tcl,trial_3_cts)
	test -f $@

$(TNI6_TRIAL)/4_route.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_TRIAL)/4_route.odb: $(TNI6_TRIAL)/3_cts.odb derivative/top/route.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,PNR_RESULTS=$(TNI6_TRIAL) ROUTE_STEP=global,route.tcl,trial_4_route)
	test -f $@

$(TNI6_TRIAL)/5_droute.odb: private PNR_THREADS = $(TNI6_ROUTE_THREADS)
$(TNI6_TRIAL)/5_droute.odb: $(TNI6_TRIAL)/4_route.odb derivative/top/route.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,PNR_RESULTS=$(TNI6_TRIAL) ROUTE_STEP=detailed,route.tcl,trial_5_droute)
	test -f $@

$(TNI6_PNR)/3_cts_offsets.tcl: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/3_cts_offsets.tcl: $(TNI6_TRIAL)/5_droute.odb derivative/top/clock_offsets.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,PNR_RESULTS=$(TNI6_TRIAL) OFFSETS_OUT=$@,clock_offsets.tcl,3_cts_offsets)
	test -f $@

$(TNI6_PNR)/3_cts.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/3_cts.odb: $(TNI6_PNR)/3_cts_tree.odb $(TNI6_PNR)/3_cts_offsets.tcl derivative/top/clock_balance.tcl \
    $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,BALANCE_STAGE=3_cts CLOCK_OFFSETS=$(TNI6_PNR)/3_cts_offsets.tcl,clock_balance.tcl,3_cts)
	test -f $@

$(TNI6_PNR)/4_route.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/4_route.odb: $(TNI6_PNR)/3_cts.odb derivative/top/route.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,ROUTE_STEP=global,route.tcl,4_route)
	test -f $@

# The detailed route is pinned like the flat block's.
$(TNI6_PNR)/5_droute.odb: private PNR_THREADS = $(TNI6_ROUTE_THREADS)
$(TNI6_PNR)/5_droute.odb: $(TNI6_PNR)/4_route.odb derivative/top/route.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,ROUTE_STEP=detailed,route.tcl,5_droute)
	test -f $@

# The ECO round repairs what the routed database misses, as the flat
# block's does: hold at FF alone before and after, the repair with both
# corners loaded.
$(TNI6_PNR)/5_eco.odb: private PNR_THREADS = $(TNI6_ROUTE_THREADS)
$(TNI6_PNR)/5_eco.odb: $(TNI6_PNR)/5_droute.odb derivative/top/eco.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@ $(TNI6_PNR)/reports/5_eco*
	$(call tni6_run,ECO_STEP=hold ECO_STAGE=5_droute,eco.tcl,5_eco)
	set -o pipefail; $(tni6_env) ECO_STEP=repair $(PNR) derivative/top/eco.tcl 2>&1 | tee -a $(TNI6_PNR)/logs/5_eco.log
	set -o pipefail; $(tni6_env) ECO_STEP=hold ECO_STAGE=5_eco $(PNR) derivative/top/eco.tcl 2>&1 | tee -a $(TNI6_PNR)/logs/5_eco.log
	test -f $@

$(TNI6_PNR)/6_final.odb: private PNR_THREADS = $(TNI6_THREADS)
$(TNI6_PNR)/6_final.odb: $(TNI6_PNR)/5_eco.odb derivative/top/finish.tcl $(TNI6_LAYOUT_SCRIPTS)
	rm -f $@
	$(call tni6_run,,finish.tcl,6_final)
	test -f $@
$(TNI6_PNR)/1_floorplan.def: $(TNI6_PNR)/1_floorplan.odb ;
$(TNI6_PNR)/2_place.def: $(TNI6_PNR)/2_place.odb ;
$(TNI6_PNR)/6_final.def $(TNI6_PNR)/6_final.v: $(TNI6_PNR)/6_final.odb ;

# GDS: the cells' own layouts and the engine's, merged into the final DEF
$(TNI6_PNR)/6_final.gds: $(TNI6_PNR)/6_final.def derivative/top/gds.py $(TNI6_ENGINE)/tni_engine.gds
	rm -f $@
	klayout -zz -rd def=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(TNI6_ENGINE)/tni_engine.lef" -rd layouts="$(CELL_GDS)" \
	  -rd engine=$(TNI6_ENGINE)/tni_engine.gds -rd black_boxes='fake.*' -r derivative/top/gds.py \
	  2>&1 | tee $(TNI6_PNR)/logs/6_final_gds.log
	test -f $@

# Global route of the placed top, with the engine's abstract, before the
# clock tree: overflow by layer and the layers that the engines' buses take
# over the engines.
tni6-trial-route: private PNR_THREADS = $(TNI6_THREADS)
tni6-trial-route: $(TNI6_PNR)/2_place.odb derivative/top/trial_route.tcl
	$(call tni6_run,,trial_route.tcl,2_trial_route)

tni6-check-floorplan: $(TNI6_PNR)/2_place.odb derivative/top/check_floorplan.py
	python3 derivative/top/check_floorplan.py --floorplan $(TNI6_PNR)/1_floorplan.def \
	  --placed $(TNI6_PNR)/2_place.def --engine-lef $(TNI6_ENGINE)/tni_engine.lef \
	  --scan-order $(TNI6_PNR)/scan_chains.txt

# Bump feed points of the drop analysis, from the floorplan's power grid;
# the copy in signoff/ is committed so that the configuration reads alone.
tni6-bumps: $(TNI6_PNR)/1_floorplan.odb
	cp $(TNI6_PNR)/power_sources.toml signoff/$(TNI6_LEVEL).bumps.toml

# sign-off's early checks on the placed DEF
TNI6_EARLY_DIR ?= $(TNI6_DIR)/signoff-early
tni6-early: $(TNI6_PNR)/2_place.def
	signoff run signoff/$(TNI6_LEVEL).toml -D build=$(BUILD) --early $< --out $(TNI6_EARLY_DIR)

# Picture with the engines marked, from the final DEF where it exists and
# else from the placed one. It is taken as it stands.
TNI6_PICTURE_PNG ?= doc/tni6_layout.png
TNI6_PICTURE_DEF ?= $(firstword $(wildcard $(TNI6_PNR)/6_final.def $(TNI6_PNR)/2_place.def))
tni6-picture: derivative/top/picture.tcl
	@test -n "$(TNI6_PICTURE_DEF)" || { echo "tni6 picture: no DEF in $(TNI6_PNR)"; exit 1; }
	rm -f $(TNI6_PNR)/layout_large.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(TNI6_PICTURE_DEF) LAYOUT_PNG=$(TNI6_PNR)/layout_large.png \
	  ENGINE_LEF=$(TNI6_ENGINE)/tni_engine.lef $(OPENROAD) -gui derivative/top/picture.tcl
	convert $(TNI6_PNR)/layout_large.png -resize 1000x -colors 32 PNG8:$(TNI6_PICTURE_PNG)

# Insertion and skew of the top by domain, SRAM group and engine pin, one
# corner a session. The clock report over both levels is tni6-clock-report.
TNI6_CLOCK_STAGE ?= 6_final
tni6-top-clock-report: private PNR_THREADS = $(TNI6_THREADS)
tni6-top-clock-report: $(TNI6_PNR)/$(TNI6_CLOCK_STAGE).odb derivative/top/clock_report.tcl
	@status=0; \
	for corner in ss ff; do \
	  $(tni6_env) CLOCK_STAGE=$(TNI6_CLOCK_STAGE) CLOCK_CORNER=$$corner $(PNR) derivative/top/clock_report.tcl \
	    > $(TNI6_PNR)/logs/clock_$(TNI6_CLOCK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep -h -E '^clock|Error' $(TNI6_PNR)/logs/clock_$(TNI6_CLOCK_STAGE)_$$corner.log; \
	done; \
	exit $$status
