# Hand-off views of tni for chip integration

# The views come from the final stage of the layout. A later stage takes
# over by setting HANDOFF_STAGE, and every input below follows it.
HANDOFF_STAGE ?= $(CLOCK_STAGE)
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_SDC_func := $(FUNC_SDC)
HANDOFF_SDC_shift := $(SHIFT_SDC)

# open items; the file is absent once nothing is pending
HANDOFF_PENDING := $(wildcard signoff/pending)

HANDOFF_ODB := $(PNR_DIR)/$(HANDOFF_STAGE).odb
HANDOFF_DEF := $(PNR_DIR)/$(HANDOFF_STAGE).def
HANDOFF_NETLIST := $(PNR_DIR)/$(HANDOFF_STAGE).v
HANDOFF_GDS := $(PNR_DIR)/$(HANDOFF_STAGE).gds
HANDOFF_ORDER := $(PNR_DIR)/$(HANDOFF_STAGE)_scan_chains.txt
HANDOFF_INPUTS := $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_NETLIST) $(HANDOFF_GDS) $(HANDOFF_ORDER)

# Model against flat timing, per figure (ps). An error that makes the top's
# view better than the layout's could hide a miss, so it is held to a
# quarter of the 8 ps hold uncertainty. One that makes it worse hides none
# and only costs margin, so it may take the 28.56 ps setup uncertainty. The
# models come from the router's timer, which reads some paths up to 12 ps
# slower than OpenROAD, and a model of the wrong corner is off by 100 ps
# and more.
HANDOFF_OPTIMISTIC_PS := 2.0
HANDOFF_PESSIMISTIC_PS := 28.56

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,tni.gds tni.v tni.def tni_scan_chains.txt tni_spare_map.txt tni.lef clock_report.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tni_$(corner).lib $(HANDOFF_DIR)/tni_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tni_$(mode)_$(corner).sdc))
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks/lef.txt $(HANDOFF_DIR)/checks/readback.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/liberty_$(corner).txt)

.PHONY: handoff handoff-views
.SECONDARY: $(foreach view,flat model,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/figures_$(view)_$(corner).txt))

# The views take the layout as it stands and never start the flow again, so
# the inner make treats the final files as up to date.
handoff:
	@status=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file  FAIL"; status=1; }; \
	done; exit $$status
	$(MAKE) --no-print-directory $(addprefix -o ,$(HANDOFF_INPUTS)) handoff-views

handoff-views: $(HANDOFF_DIR)/README.rst

# GDS and netlist, as the flow wrote them
$(HANDOFF_DIR)/tni.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/tni.v: $(HANDOFF_NETLIST)
	mkdir -p $(@D)
	@! grep -q -E '^\s*(TAPCELL|FILLER|DECAP)' $< || { echo "handoff: $< holds fill or tap cells  FAIL"; exit 1; }
	cp $< $@

# scan order and the DEF with its chains
$(HANDOFF_DIR)/tni_scan_chains.txt $(HANDOFF_DIR)/tni.def &: $(HANDOFF_ORDER) $(HANDOFF_NETLIST) $(HANDOFF_DEF) flow/handoff/scan_views.py
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	set -o pipefail; python3 flow/handoff/scan_views.py --order $(HANDOFF_ORDER) --netlist $(HANDOFF_NETLIST) \
	  --def $(HANDOFF_DEF) --chains-out $(HANDOFF_DIR)/tni_scan_chains.txt --def-out $(HANDOFF_DIR)/tni.def \
	  | tee $(HANDOFF_WORK)/scan_views.log

# spare cells for a metal-only fix, read from the final DEF
$(HANDOFF_DIR)/tni_spare_map.txt: $(HANDOFF_DEF) flow/handoff/spare_map.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	set -o pipefail; python3 flow/handoff/spare_map.py --def $(HANDOFF_DEF) $(addprefix --lef ,$(CELL_LEFS)) --out $@.part \
	  | tee $(HANDOFF_WORK)/spare_map.log
	mv $@.part $@

# parasitics, one extraction a corner
$(HANDOFF_DIR)/tni_%.spef: $(HANDOFF_ODB) flow/handoff/spef.tcl flow/corners.tcl
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$@ \
	  $(PNR) flow/handoff/spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# Constraints of each mode and corner, with the budgets resolved from that
# corner's clock arrivals, and the copy without driving cells for the model
define handoff_constraints
$(HANDOFF_WORK)/arrivals_$(1)_$(2).txt: $(HANDOFF_ODB) $(HANDOFF_DIR)/tni_$(2).spef $(HANDOFF_SDC_$(1)) flow/handoff/arrivals.tcl
	mkdir -p $$(@D)
	HANDOFF_CORNER=$(2) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/tni_$(2).spef \
	  HANDOFF_SOURCE_SDC=$(HANDOFF_SDC_$(1)) HANDOFF_ARRIVALS=$$@ $(PNR) flow/handoff/arrivals.tcl \
	  > $(HANDOFF_WORK)/arrivals_$(1)_$(2).log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/arrivals_$(1)_$(2).log; exit 1; }

$(HANDOFF_DIR)/tni_$(1)_$(2).sdc: $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(HANDOFF_SDC_$(1)) flow/handoff/resolve_sdc.py
	python3 flow/handoff/resolve_sdc.py --source $(HANDOFF_SDC_$(1)) --arrivals $$< --corner $(2) --out $$@

$(HANDOFF_WORK)/tni_$(1)_$(2)_model.sdc: $(HANDOFF_WORK)/arrivals_$(1)_$(2).txt $(HANDOFF_SDC_$(1)) flow/handoff/resolve_sdc.py
	python3 flow/handoff/resolve_sdc.py --source $(HANDOFF_SDC_$(1)) --arrivals $$< --corner $(2) --out $$@ --no-driving-cell
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_constraints,$(mode),$(corner)))))

# Liberty models in func, one corner a session, since with several loaded
# the fast model takes the slow clock-to-output
$(HANDOFF_DIR)/tni_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/tni_%.spef $(HANDOFF_WORK)/tni_func_%_model.sdc flow/handoff/model.tcl
	HANDOFF_CORNER=$* HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_DIR)/tni_$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/tni_func_$*_model.sdc HANDOFF_LIB=$@ \
	  $(PNR) flow/handoff/model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# LEF abstract
$(HANDOFF_DIR)/tni.lef: $(HANDOFF_ODB) flow/handoff/abstract.tcl flow/handoff/lef_abstract.py
	mkdir -p $(@D) $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_RAW_LEF=$(HANDOFF_WORK)/tni_raw.lef \
	  $(PNR) flow/handoff/abstract.tcl > $(HANDOFF_WORK)/abstract.log 2>&1 || { tail -n 20 $(HANDOFF_WORK)/abstract.log; exit 1; }
	python3 flow/handoff/lef_abstract.py --raw $(HANDOFF_WORK)/tni_raw.lef --out $@ --source $(HANDOFF_ODB)

# The LEF against the DEF, then against a copy with one pin moved by one
# pin pitch, which the check must refuse
$(HANDOFF_DIR)/checks/lef.txt: $(HANDOFF_DIR)/tni.lef $(HANDOFF_DEF) flow/handoff/check_lef.py
	mkdir -p $(@D)
	set -o pipefail; python3 flow/handoff/check_lef.py --lef $< --def $(HANDOFF_DEF) | tee $@.part
	awk '/^  PIN ctl_phase$$/ { moving = 1 } moving && $$1 == "RECT" { $$2 += 0.216; $$4 += 0.216; moving = 0 } { print }' \
	  $< > $(HANDOFF_WORK)/tni_moved_pin.lef
	@if python3 flow/handoff/check_lef.py --lef $(HANDOFF_WORK)/tni_moved_pin.lef --def $(HANDOFF_DEF) \
	    > $(HANDOFF_WORK)/lef_moved_pin.log; then \
	  echo "lef check: a LEF with ctl_phase moved by 0.216 um passed  FAIL"; exit 1; fi
	grep 'pin ctl_phase' $(HANDOFF_WORK)/lef_moved_pin.log | sed 's/^/moved pin refused: /' | tee -a $@.part
	mv $@.part $@

# Port figures of the model in a small top against the flat layout, both
# timed by OpenROAD at the same corner
$(HANDOFF_WORK)/tni_top.v: $(HANDOFF_DIR)/tni.lef flow/handoff/liberty_check.py
	python3 flow/handoff/liberty_check.py wrapper --lef $< --out $@

$(HANDOFF_WORK)/figures_flat_%.txt: $(HANDOFF_DIR)/tni.v $(HANDOFF_DIR)/tni_%.spef $(HANDOFF_WORK)/tni_func_%_model.sdc flow/handoff/port_figures.tcl
	HANDOFF_VIEW=flat HANDOFF_CORNER=$* HANDOFF_NETLIST=$(HANDOFF_DIR)/tni.v HANDOFF_SPEF=$(HANDOFF_DIR)/tni_$*.spef \
	  HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/tni_func_$*_model.sdc HANDOFF_FIGURES=$@ \
	  $(OPENROAD) flow/handoff/port_figures.tcl > $(HANDOFF_WORK)/figures_flat_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/figures_flat_$*.log; exit 1; }

$(HANDOFF_WORK)/figures_model_%.txt: $(HANDOFF_DIR)/tni_%.lib $(HANDOFF_DIR)/tni.lef $(HANDOFF_WORK)/tni_top.v $(HANDOFF_WORK)/tni_func_%_model.sdc flow/handoff/port_figures.tcl
	HANDOFF_VIEW=model HANDOFF_CORNER=$* HANDOFF_LIB=$(HANDOFF_DIR)/tni_$*.lib HANDOFF_LEF=$(HANDOFF_DIR)/tni.lef \
	  HANDOFF_WRAPPER=$(HANDOFF_WORK)/tni_top.v HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/tni_func_$*_model.sdc HANDOFF_FIGURES=$@ \
	  $(OPENROAD) flow/handoff/port_figures.tcl > $(HANDOFF_WORK)/figures_model_$*.log 2>&1 \
	  || { tail -n 20 $(HANDOFF_WORK)/figures_model_$*.log; exit 1; }

$(HANDOFF_DIR)/checks/liberty_%.txt: $(HANDOFF_WORK)/figures_flat_%.txt $(HANDOFF_WORK)/figures_model_%.txt flow/handoff/liberty_check.py
	mkdir -p $(@D)
	python3 flow/handoff/liberty_check.py compare --flat $(HANDOFF_WORK)/figures_flat_$*.txt \
	  --model $(HANDOFF_WORK)/figures_model_$*.txt --optimistic $(HANDOFF_OPTIMISTIC_PS) \
	  --pessimistic $(HANDOFF_PESSIMISTIC_PS) --corner $* --out $@.part
	mv $@.part $@

# The clock report exits 1 on any figure over its limit. Its status is set
# aside, and the collector fails instead on a report that is missing or
# incomplete, or on a miss that the pending list does not carry.
HANDOFF_CLOCK_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(PNR_DIR)/reports/clock_$(HANDOFF_STAGE)_$(corner).rpt)

$(HANDOFF_DIR)/clock_report.txt: $(HANDOFF_ODB) flow/clock_report.tcl flow/handoff/clock_report.py $(HANDOFF_PENDING)
	mkdir -p $(@D)
	rm -f $(HANDOFF_CLOCK_REPORTS)
	-$(MAKE) --no-print-directory -o $(HANDOFF_ODB) clock-report CLOCK_STAGE=$(HANDOFF_STAGE)
	python3 flow/handoff/clock_report.py $(foreach corner,$(HANDOFF_CORNERS),--report \
	  $(corner)=$(PNR_DIR)/reports/clock_$(HANDOFF_STAGE)_$(corner).rpt) $(addprefix --pending ,$(HANDOFF_PENDING)) --script flow/clock_report.tcl --out $@.part
	mv $@.part $@

# Every view read back by the open tools
HANDOFF_TIMING_READS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(mode)_$(corner).log))

$(HANDOFF_WORK)/readback_physical.log: $(HANDOFF_DIR)/tni.lef $(HANDOFF_DIR)/tni.def \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tni_$(corner).lib) flow/handoff/readback.tcl
	HANDOFF_READ=physical HANDOFF_DIR=$(HANDOFF_DIR) $(OPENROAD) flow/handoff/readback.tcl > $@.part 2>&1 \
	  || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

define handoff_timing_read
$(HANDOFF_WORK)/readback_$(1)_$(2).log: $(HANDOFF_DIR)/tni.v $(HANDOFF_DIR)/tni_$(2).spef $(HANDOFF_DIR)/tni_$(1)_$(2).sdc flow/handoff/readback.tcl
	HANDOFF_READ=timing HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) flow/handoff/readback.tcl > $$@.part 2>&1 || { tail -n 20 $$@.part; exit 1; }
	mv $$@.part $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing_read,$(mode),$(corner)))))

$(HANDOFF_WORK)/readback_gds.log: $(HANDOFF_DIR)/tni.gds $(HANDOFF_DIR)/tni.def flow/handoff/readback_gds.py
	klayout -zz -rd gds=$< -rd def_path=$(HANDOFF_DIR)/tni.def -r flow/handoff/readback_gds.py > $@.part 2>&1 \
	  || { tail -n 20 $@.part; exit 1; }
	mv $@.part $@

$(HANDOFF_DIR)/checks/readback.txt: $(HANDOFF_WORK)/readback_physical.log $(HANDOFF_TIMING_READS) \
    $(HANDOFF_WORK)/readback_gds.log $(HANDOFF_DIR)/tni_scan_chains.txt $(HANDOFF_DIR)/tni_spare_map.txt flow/handoff/readback.py
	mkdir -p $(@D)
	python3 flow/handoff/readback.py --physical $(HANDOFF_WORK)/readback_physical.log \
	  $(addprefix --timing ,$(HANDOFF_TIMING_READS)) --gds $(HANDOFF_WORK)/readback_gds.log \
	  --chains $(HANDOFF_DIR)/tni_scan_chains.txt --def $(HANDOFF_DEF) --lef $(HANDOFF_DIR)/tni.lef \
	  --spares $(HANDOFF_DIR)/tni_spare_map.txt --out $@.part
	mv $@.part $@

# notes, written last from the views and checks above
$(HANDOFF_DIR)/README.rst: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) flow/handoff/notes.py $(HANDOFF_PENDING)
	python3 flow/handoff/notes.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) --stage $(HANDOFF_STAGE) \
	  $(addprefix --pending ,$(HANDOFF_PENDING)) $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  --arrivals $(mode)_$(corner)=$(HANDOFF_WORK)/arrivals_$(mode)_$(corner).txt)) --out $@

# Hand-off views of the metal-only ECO of register revision 2, built as the
# base's are from its final layout. A metal-only change must leave the
# abstract as it was, so the ECO's LEF is compared with the base's, line by
# line apart from the header that names the source.
.PHONY: handoff-eco
handoff-eco:
	$(MAKE) --no-print-directory handoff PNR_DIR=$(ECO_PNR_DIR) HANDOFF_STAGE=rev2_final \
	  HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_WORK=$(ECO_DIR)/handoff-work
	$(MAKE) --no-print-directory -o $(HANDOFF_ODB) $(HANDOFF_DIR)/tni.lef
	@if diff <(grep -v '^#' $(HANDOFF_DIR)/tni.lef) <(grep -v '^#' $(ECO_DIR)/handoff/tni.lef) > $(ECO_DIR)/handoff/checks/lef_base.txt; then \
	  echo "ECO LEF: equal to the base's $(HANDOFF_DIR)/tni.lef  PASS" | tee -a $(ECO_DIR)/handoff/checks/lef_base.txt; \
	else \
	  echo "ECO LEF: differs from the base's $(HANDOFF_DIR)/tni.lef  FAIL" | tee -a $(ECO_DIR)/handoff/checks/lef_base.txt; exit 1; \
	fi
