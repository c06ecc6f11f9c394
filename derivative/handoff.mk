# Hand-off views of tni6 and its engine for chip integration

# The views take both levels' final layouts as they stand. Every input is
# named here, and a missing one fails the target before anything is made.
H6_DIR := $(BUILD)/handoff-tni6
H6_WORK := $(BUILD)/handoff-tni6-work
H6_CORNERS := ss tt ff
H6_MODES := func shift
H6_SDC_func := $(FUNC_SDC)
H6_SDC_shift := $(SHIFT_SDC)

H6_ODB := $(TNI6_DIR)/pnr/6_final.odb
H6_DEF := $(TNI6_DIR)/pnr/6_final.def
H6_GDS := $(TNI6_DIR)/pnr/6_final.gds
H6_ORDER := $(TNI6_DIR)/pnr/6_final_scan_chains.txt
H6_BUMPS := signoff/$(TNI6_LEVEL).bumps.toml
H6_ENGINE_VIEWS := $(ENGINE_DIR)/views
H6_ENGINE_LEF := $(H6_ENGINE_VIEWS)/tni_engine.lef
H6_ENGINE_NETLIST := $(H6_ENGINE_VIEWS)/tni_engine.v
H6_ENGINE_GDS := $(H6_ENGINE_VIEWS)/tni_engine.gds
H6_ENGINE_DEF := $(ENGINE_DIR)/pnr/6_final.def
H6_ENGINE_ORDER := $(ENGINE_DIR)/pnr/6_final_scan_chains.txt
h6_engine_lib = $(H6_ENGINE_VIEWS)/tni_engine_$(1).lib
h6_engine_spef = $(H6_ENGINE_VIEWS)/tni_engine_$(1).spef
H6_INPUTS := $(H6_ODB) $(H6_DEF) $(H6_GDS) $(H6_ORDER) $(H6_BUMPS) $(H6_ENGINE_LEF) $(H6_ENGINE_NETLIST) \
  $(H6_ENGINE_GDS) $(H6_ENGINE_DEF) $(H6_ENGINE_ORDER) \
  $(foreach corner,$(H6_CORNERS),$(call h6_engine_lib,$(corner)) $(call h6_engine_spef,$(corner)))

# Model against flat timing of both levels, per figure (ps). An error that
# makes the top's view better than the layout could hide a miss at the
# SoC, so it is held to a quarter of the 8 ps hold uncertainty. One that
# makes it worse hides nothing and only costs margin, so it may take the
# 28.56 ps setup uncertainty, as for the flat block.
H6_OPTIMISTIC_PS := 2.0
H6_PESSIMISTIC_PS := 28.56

H6_VIEWS := $(addprefix $(H6_DIR)/,tni6.lef tni6.gds tni6.def tni6.v tni6_scan_chains.txt tni6_bumps.csv \
    tni_engine.lef tni_engine.gds tni_engine.def tni_engine.v tni_engine_scan_segments.txt) \
  $(foreach corner,$(H6_CORNERS),$(H6_DIR)/tni6_$(corner).lib $(H6_DIR)/tni6_$(corner).spef \
    $(H6_DIR)/tni_engine_$(corner).spef) \
  $(foreach mode,$(H6_MODES),$(foreach corner,$(H6_CORNERS),$(H6_DIR)/tni6_$(mode)_$(corner).sdc))
H6_CHECKS := $(addprefix $(H6_DIR)/checks/,lef_tni6.txt lef_engine.txt gds_tni6.txt gds_engine.txt \
    scan.txt bumps.txt readback.txt) \
  $(foreach corner,$(H6_CORNERS),$(H6_DIR)/checks/liberty_$(corner).txt $(H6_DIR)/checks/engine_ports_$(corner).txt)

.PHONY: handoff-tni6 handoff-tni6-views
.SECONDARY: $(foreach view,flat model,$(foreach corner,$(H6_CORNERS),$(H6_WORK)/figures_$(view)_$(corner).txt \
  $(H6_WORK)/engine_ports_$(view)_$(corner).rpt))

# The inner make takes every input as up to date, so that the hand-off
# never starts a layout step.
handoff-tni6:
	@status=0; for file in $(H6_INPUTS); do \
	  test -f $$file || { echo "handoff-tni6: no $$file  FAIL"; status=1; }; \
	done; exit $$status
	$(MAKE) --no-print-directory $(addprefix -o ,$(H6_INPUTS)) handoff-tni6-views

handoff-tni6-views: $(H6_DIR)/checks/summary.txt

# layouts as the flows wrote them
$(H6_DIR)/tni6.gds: $(H6_GDS)
	mkdir -p $(@D)
	cp $< $@

$(H6_DIR)/tni_engine.gds: $(H6_ENGINE_GDS)
	mkdir -p $(@D)
	cp $< $@

$(H6_DIR)/tni_engine.lef: $(H6_ENGINE_LEF)
	mkdir -p $(@D)
	cp $< $@

$(H6_DIR)/tni_engine.v: $(H6_ENGINE_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(H6_DIR)/tni_engine_%.spef: $(H6_ENGINE_VIEWS)/tni_engine_%.spef
	mkdir -p $(@D)
	cp $< $@

# The top's netlist and parasitics from its final DEF, as flat timing
# reads them. The kit has one set of extraction rules, so one extraction
# is written under each corner's name.
$(H6_DIR)/tni6.v $(foreach corner,$(H6_CORNERS),$(H6_DIR)/tni6_$(corner).spef) &: $(H6_DEF) $(H6_ENGINE_LEF) \
    derivative/checks/top_views.tcl
	mkdir -p $(H6_DIR) $(H6_WORK)
	TOP_DEF=$(H6_DEF) ENGINE_LEF=$(H6_ENGINE_LEF) TOP_NETLIST=$(H6_DIR)/tni6.v \
	  TOP_SPEFS="$(foreach corner,$(H6_CORNERS),$(H6_DIR)/tni6_$(corner).spef)" \
	  $(PNR) derivative/checks/top_views.tcl > $(H6_WORK)/top_views.log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/top_views.log; exit 1; }
	grep '^top views:' $(H6_WORK)/top_views.log

# The top's LEF abstract, by the flat block's scripts: M8 and M9 straps as
# supply pins, M1 to M7 obstructed.
$(H6_DIR)/tni6.lef: $(H6_ODB) flow/handoff/abstract.tcl flow/handoff/lef_abstract.py
	mkdir -p $(@D) $(H6_WORK)
	HANDOFF_ODB=$(H6_ODB) HANDOFF_RAW_LEF=$(H6_WORK)/tni6_raw.lef \
	  $(PNR) flow/handoff/abstract.tcl > $(H6_WORK)/abstract.log 2>&1 || { tail -n 20 $(H6_WORK)/abstract.log; exit 1; }
	python3 flow/handoff/lef_abstract.py --raw $(H6_WORK)/tni6_raw.lef --out $@ --source $(H6_ODB)

# scan chains through both levels, and both DEFs with their chains
$(H6_DIR)/tni6_scan_chains.txt $(H6_DIR)/tni_engine_scan_segments.txt $(H6_DIR)/tni6.def $(H6_DIR)/tni_engine.def &: \
    $(H6_ORDER) $(H6_ENGINE_ORDER) $(H6_DIR)/tni6.v $(H6_ENGINE_NETLIST) $(H6_DEF) $(H6_ENGINE_DEF) \
    derivative/handoff/chain_views.py derivative/checks/scan_chains.py flow/handoff/scan_views.py
	mkdir -p $(H6_DIR)/checks
	set -o pipefail; python3 derivative/handoff/chain_views.py --order $(H6_ORDER) --engine-order $(H6_ENGINE_ORDER) \
	  --netlist $(H6_DIR)/tni6.v --engine-netlist $(H6_ENGINE_NETLIST) --def $(H6_DEF) --engine-def $(H6_ENGINE_DEF) \
	  --chains-out $(H6_DIR)/tni6_scan_chains.txt --segments-out $(H6_DIR)/tni_engine_scan_segments.txt \
	  --def-out $(H6_DIR)/tni6.def --engine-def-out $(H6_DIR)/tni_engine.def | tee $(H6_DIR)/checks/scan.part
	mv $(H6_DIR)/checks/scan.part $(H6_DIR)/checks/scan.txt
$(H6_DIR)/checks/scan.txt: $(H6_DIR)/tni6_scan_chains.txt ;

# bump map for the SoC, from the feed points of the drop analysis
$(H6_DIR)/tni6_bumps.csv: $(H6_BUMPS) $(H6_DEF) derivative/handoff/bumps.py
	mkdir -p $(H6_DIR)/checks
	set -o pipefail; python3 derivative/handoff/bumps.py --sources $(H6_BUMPS) --def $(H6_DEF) --out $@.part \
	  | tee $(H6_DIR)/checks/bumps.part
	mv $(H6_DIR)/checks/bumps.part $(H6_DIR)/checks/bumps.txt
	mv $@.part $@
$(H6_DIR)/checks/bumps.txt: $(H6_DIR)/tni6_bumps.csv ;

# Sessions on the top's layout load one corner, with the engine's view of
# that corner. The views must not depend on the machine, so every session
# of the hand-off runs on three threads.
$(H6_DIR)/%: private PNR_THREADS = 3
$(H6_WORK)/%: private PNR_THREADS = 3
h6_session = PNR_RESULTS=$(H6_WORK)/session PNR_THREADS=$(PNR_THREADS) ENGINE_LEF=$(H6_ENGINE_LEF)
uppercase = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

# Constraints of each mode and corner with the budgets resolved from that
# corner's clock arrivals, and the copy without driving cells for the model
define h6_constraints
$(H6_WORK)/arrivals_$(1)_$(2).txt: $(H6_ODB) $(H6_DIR)/tni6_$(2).spef $(call h6_engine_lib,$(2)) $(H6_SDC_$(1)) \
    derivative/handoff/arrivals.tcl derivative/handoff/load.tcl
	mkdir -p $$(@D)
	$(h6_session) HANDOFF_CORNER=$(2) HANDOFF_ODB=$(H6_ODB) \
	  HANDOFF_SPEF=$(H6_DIR)/tni6_$(2).spef HANDOFF_SOURCE_SDC=$(H6_SDC_$(1)) HANDOFF_ARRIVALS=$$@ \
	  ENGINE_LIB_$(call uppercase,$(2))=$(call h6_engine_lib,$(2)) $(PNR) derivative/handoff/arrivals.tcl > $(H6_WORK)/arrivals_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/arrivals_$(1)_$(2).log; exit 1; }

$(H6_DIR)/tni6_$(1)_$(2).sdc: $(H6_WORK)/arrivals_$(1)_$(2).txt $(H6_SDC_$(1)) flow/handoff/resolve_sdc.py
	python3 flow/handoff/resolve_sdc.py --source $(H6_SDC_$(1)) --arrivals $$< --corner $(2) --out $$@

$(H6_WORK)/tni6_$(1)_$(2)_model.sdc: $(H6_WORK)/arrivals_$(1)_$(2).txt $(H6_SDC_$(1)) flow/handoff/resolve_sdc.py
	python3 flow/handoff/resolve_sdc.py --source $(H6_SDC_$(1)) --arrivals $$< --corner $(2) --out $$@ --no-driving-cell
endef
$(foreach mode,$(H6_MODES),$(foreach corner,$(H6_CORNERS),$(eval $(call h6_constraints,$(mode),$(corner)))))

# Liberty models of the top in func, one corner a session, from the
# constraints without driving cells
define h6_model
$(H6_DIR)/tni6_$(1).lib: $(H6_ODB) $(H6_DIR)/tni6_$(1).spef $(call h6_engine_lib,$(1)) $(H6_WORK)/tni6_func_$(1)_model.sdc \
    derivative/handoff/model.tcl derivative/handoff/load.tcl
	$(h6_session) HANDOFF_CORNER=$(1) HANDOFF_ODB=$(H6_ODB) \
	  HANDOFF_SPEF=$(H6_DIR)/tni6_$(1).spef HANDOFF_MODEL_SDC=$(H6_WORK)/tni6_func_$(1)_model.sdc HANDOFF_LIB=$$@ \
	  ENGINE_LIB_$(call uppercase,$(1))=$(call h6_engine_lib,$(1)) $(PNR) derivative/handoff/model.tcl > $(H6_WORK)/model_$(1).log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/model_$(1).log; exit 1; }
endef
$(foreach corner,$(H6_CORNERS),$(eval $(call h6_model,$(corner))))

# The LEF against the DEF at each level, then against a copy of the top's
# with one pin moved by one pin pitch, which the check must refuse
$(H6_DIR)/checks/lef_tni6.txt: $(H6_DIR)/tni6.lef $(H6_DEF) flow/handoff/check_lef.py
	mkdir -p $(@D) $(H6_WORK)
	set -o pipefail; python3 flow/handoff/check_lef.py --lef $< --def $(H6_DEF) | tee $@.part
	awk '/^  PIN ctl_phase$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 0.216; $$4 += 0.216; moving = 0 } { print }' \
	  $< > $(H6_WORK)/tni6_moved_pin.lef
	@if python3 flow/handoff/check_lef.py --lef $(H6_WORK)/tni6_moved_pin.lef --def $(H6_DEF) \
	    > $(H6_WORK)/lef_moved_pin.log; then \
	  echo "lef check: a LEF with ctl_phase moved by 0.216 um passed  FAIL"; exit 1; fi
	grep 'pin ctl_phase' $(H6_WORK)/lef_moved_pin.log | sed 's/^/moved pin refused: /' | tee -a $@.part
	mv $@.part $@

# The engine obstructs M1 to M5 and gives its M5 straps as supply pins.
$(H6_DIR)/checks/lef_engine.txt: $(H6_DIR)/tni_engine.lef $(H6_ENGINE_DEF) flow/handoff/check_lef.py
	mkdir -p $(@D)
	set -o pipefail; python3 flow/handoff/check_lef.py --lef $< --def $(H6_ENGINE_DEF) \
	  --signal-layers 5 --strap-layer M5 --supply-layers M5 | tee $@.part
	mv $@.part $@

# The GDS against the LEF at each level, and against a copy of the LEF with
# one pin moved by 0.216 um, which the check must refuse
# $(call h6_gds_check,LEVEL,CELL,PIN)
define h6_gds_check
$(H6_DIR)/checks/gds_$(1).txt: $(H6_DIR)/$(2).gds $(H6_DIR)/$(2).lef derivative/handoff/check_gds.py flow/handoff/check_lef.py
	mkdir -p $$(@D) $(H6_WORK)
	set -o pipefail; klayout -zz -rd gds=$(H6_DIR)/$(2).gds -rd lef=$(H6_DIR)/$(2).lef -rd cell=$(if $(filter tni6,$(1)),tni,$(2)) \
	  -r derivative/handoff/check_gds.py 2>&1 | tee $$@.part
	awk '/^  PIN $(3)$$$$/ { moving = 1 } moving && $$$$1 == "RECT" { $$$$2 += 0.216; $$$$4 += 0.216; moving = 0 } { print }' \
	  $(H6_DIR)/$(2).lef > $(H6_WORK)/$(1)_moved_pin.lef
	@if klayout -zz -rd gds=$(H6_DIR)/$(2).gds -rd lef=$(H6_WORK)/$(1)_moved_pin.lef -rd cell=$(if $(filter tni6,$(1)),tni,$(2)) \
	    -r derivative/handoff/check_gds.py > $(H6_WORK)/gds_$(1)_moved_pin.log 2>&1; then \
	  echo "gds check: a LEF with $(3) moved by 0.216 um passed  FAIL"; exit 1; fi
	grep -F 'pin $(3):' $(H6_WORK)/gds_$(1)_moved_pin.log | sed 's/^/moved pin refused: /' | tee -a $$@.part
	mv $$@.part $$@
endef
$(eval $(call h6_gds_check,tni6,tni6,ctl_phase))
$(eval $(call h6_gds_check,engine,tni_engine,clk))

# Port figures of the model in a small top against both levels linked
# flat, each timed at the same corner
$(H6_WORK)/tni6_top.v: $(H6_DIR)/tni6.lef flow/handoff/liberty_check.py
	python3 flow/handoff/liberty_check.py wrapper --lef $< --out $@

$(H6_WORK)/figures_flat_%.txt: $(H6_DIR)/tni6.v $(H6_DIR)/tni6_%.spef $(H6_DIR)/tni_engine.v $(H6_DIR)/tni_engine_%.spef \
    $(H6_WORK)/tni6_func_%_model.sdc derivative/handoff/port_figures.tcl derivative/checks/flat_load.tcl
	FLAT_CORNER=$* FLAT_TOP_NETLIST=$(H6_DIR)/tni6.v FLAT_TOP_SPEF=$(H6_DIR)/tni6_$*.spef \
	  FLAT_ENGINE_NETLIST=$(H6_DIR)/tni_engine.v FLAT_ENGINE_SPEF=$(H6_DIR)/tni_engine_$*.spef \
	  HANDOFF_MODEL_SDC=$(H6_WORK)/tni6_func_$*_model.sdc HANDOFF_FIGURES=$@ \
	  $(PNR) derivative/handoff/port_figures.tcl > $(H6_WORK)/figures_flat_$*.log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/figures_flat_$*.log; exit 1; }

$(H6_WORK)/figures_model_%.txt: $(H6_DIR)/tni6_%.lib $(H6_DIR)/tni6.lef $(H6_WORK)/tni6_top.v \
    $(H6_WORK)/tni6_func_%_model.sdc flow/handoff/port_figures.tcl
	HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_LIB=$(H6_DIR)/tni6_$*.lib HANDOFF_LEF=$(H6_DIR)/tni6.lef \
	  HANDOFF_WRAPPER=$(H6_WORK)/tni6_top.v HANDOFF_MODEL_SDC=$(H6_WORK)/tni6_func_$*_model.sdc HANDOFF_FIGURES=$@ \
	  $(OPENROAD) flow/handoff/port_figures.tcl > $(H6_WORK)/figures_model_$*.log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/figures_model_$*.log; exit 1; }

$(H6_DIR)/checks/liberty_%.txt: $(H6_WORK)/figures_flat_%.txt $(H6_WORK)/figures_model_%.txt flow/handoff/liberty_check.py
	mkdir -p $(@D)
	python3 flow/handoff/liberty_check.py compare --flat $(H6_WORK)/figures_flat_$*.txt \
	  --model $(H6_WORK)/figures_model_$*.txt --optimistic $(H6_OPTIMISTIC_PS) \
	  --pessimistic $(H6_PESSIMISTIC_PS) --corner $* --out $@.part
	mv $@.part $@

# The engine's Liberty view at each corner against flat timing of both
# levels, through each of the engine's port groups, with the same
# tolerances. The top's layout, its sign-off and its model rest on that view.
$(H6_WORK)/engine_ports_flat_%.rpt: $(H6_DIR)/tni6.v $(H6_DIR)/tni6_%.spef $(H6_DIR)/tni_engine.v \
    $(H6_DIR)/tni_engine_%.spef $(FUNC_SDC) derivative/checks/flat_timing.tcl derivative/checks/flat_load.tcl
	FLAT_CORNER=$* FLAT_TOP_NETLIST=$(H6_DIR)/tni6.v FLAT_TOP_SPEF=$(H6_DIR)/tni6_$*.spef \
	  FLAT_ENGINE_NETLIST=$(H6_DIR)/tni_engine.v FLAT_ENGINE_SPEF=$(H6_DIR)/tni_engine_$*.spef FLAT_MODE=func \
	  FLAT_SDC=$(FUNC_SDC) FLAT_REPORT=$@.part FLAT_PATHS=$(H6_WORK)/engine_ports_flat_$*.paths \
	  $(PNR) derivative/checks/flat_timing.tcl > $(H6_WORK)/engine_ports_flat_$*.log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/engine_ports_flat_$*.log; exit 1; }
	mv $@.part $@

define h6_engine_ports
$(H6_WORK)/engine_ports_model_$(1).rpt: $(H6_ODB) $(H6_DIR)/tni6_$(1).spef $(call h6_engine_lib,$(1)) $(FUNC_SDC) \
    derivative/handoff/engine_ports.tcl derivative/handoff/load.tcl
	$(h6_session) HANDOFF_CORNER=$(1) HANDOFF_ODB=$(H6_ODB) HANDOFF_SPEF=$(H6_DIR)/tni6_$(1).spef \
	  HANDOFF_SOURCE_SDC=$(FUNC_SDC) HANDOFF_REPORT=$$@.part ENGINE_LIB_$(call uppercase,$(1))=$(call h6_engine_lib,$(1)) \
	  $(PNR) derivative/handoff/engine_ports.tcl > $(H6_WORK)/engine_ports_model_$(1).log 2>&1 \
	  || { tail -n 20 $(H6_WORK)/engine_ports_model_$(1).log; exit 1; }
	mv $$@.part $$@
endef
$(foreach corner,$(H6_CORNERS),$(eval $(call h6_engine_ports,$(corner))))

$(H6_DIR)/checks/engine_ports_%.txt: $(H6_WORK)/engine_ports_flat_%.rpt $(H6_WORK)/engine_ports_model_%.rpt \
    derivative/handoff/engine_ports.py
	mkdir -p $(@D)
	python3 derivative/handoff/engine_ports.py --flat $(H6_WORK)/engine_ports_flat_$*.rpt \
	  --abstract $(H6_WORK)/engine_ports_model_$*.rpt --optimistic $(H6_OPTIMISTIC_PS) \
	  --pessimistic $(H6_PESSIMISTIC_PS) --corner $* --out $@.part
	mv $@.part $@

# Both DEFs with their chains, and the netlists, parasitics and constraints
# of every mode and corner, read back from the hand-off folder
H6_TIMING_READS := $(foreach mode,$(H6_MODES),$(foreach corner,$(H6_CORNERS),$(H6_WORK)/readback_$(mode)_$(corner).log))

$(H6_WORK)/readback_def_%.log: $(H6_DIR)/%.def $(H6_DIR)/tni_engine.lef derivative/handoff/readback.tcl
	HANDOFF_READ=def HANDOFF_LEVEL=$* HANDOFF_DIR=$(H6_DIR) $(OPENROAD) derivative/handoff/readback.tcl > $@.part 2>&1 \
	  || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

define h6_timing_read
$(H6_WORK)/readback_$(1)_$(2).log: $(H6_DIR)/tni6.v $(H6_DIR)/tni6_$(2).spef $(H6_DIR)/tni_engine.v \
    $(H6_DIR)/tni_engine_$(2).spef $(H6_DIR)/tni6_$(1)_$(2).sdc derivative/handoff/readback.tcl derivative/checks/flat_load.tcl
	HANDOFF_READ=timing HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(H6_DIR) \
	  $(PNR) derivative/handoff/readback.tcl > $$@.part 2>&1 || { tail -n 20 $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(H6_MODES),$(foreach corner,$(H6_CORNERS),$(eval $(call h6_timing_read,$(mode),$(corner)))))

$(H6_DIR)/checks/readback.txt: $(H6_WORK)/readback_def_tni6.log $(H6_WORK)/readback_def_tni_engine.log \
    $(H6_TIMING_READS) $(H6_DIR)/tni6_scan_chains.txt $(H6_DIR)/tni_engine_scan_segments.txt derivative/handoff/readback.py
	mkdir -p $(@D)
	python3 derivative/handoff/readback.py \
	  --def-read tni6=$(H6_WORK)/readback_def_tni6.log=$(H6_DIR)/tni6_scan_chains.txt=$(H6_DEF) \
	  --def-read tni_engine=$(H6_WORK)/readback_def_tni_engine.log=$(H6_DIR)/tni_engine_scan_segments.txt=$(H6_ENGINE_DEF) \
	  $(addprefix --timing ,$(H6_TIMING_READS)) --out $@.part
	mv $@.part $@

# every view present and every check's verdict, written last
$(H6_DIR)/checks/summary.txt: $(H6_VIEWS) $(H6_CHECKS)
	@for view in $(H6_VIEWS); do test -s $$view || { echo "handoff-tni6: empty or missing $$view  FAIL"; exit 1; }; done
	@{ echo "hand-off of tni6 from $(H6_ODB) and $(H6_ENGINE_VIEWS)"; \
	  for check in $(H6_CHECKS); do \
	    if grep -q -E 'FAIL$$' $$check || ! grep -q -E 'PASS$$' $$check; then verdict=FAIL; else verdict=PASS; fi; \
	    printf '%-28s %s\n' "$${check##*/}" $$verdict; \
	  done; \
	} > $@.part
	@cat $@.part
	@! grep -q 'FAIL$$' $@.part
	mv $@.part $@
