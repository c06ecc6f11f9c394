# Clock tree, routing and final views of tni

LAYOUT_SCRIPTS := flow/corners.tcl $(FLOW_SCRIPTS)
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CLOCK_STAGE ?= 6_final

# the last netlist of the flow is the one that equivalence proves
EQUIV_NETLIST := $(LAYOUT_NETLIST_DIR)/5_eco.v

.PHONY: cts route droute eco final clock-report route-picture spares-picture

cts: $(PNR_DIR)/3_cts.odb
route: $(PNR_DIR)/4_route.odb
droute: $(PNR_DIR)/5_droute.odb
eco: $(PNR_DIR)/5_eco.odb
final: $(PNR_DIR)/6_final.gds $(PNR_DIR)/6_final.v

# The tree is built in one session and balanced in the next, since the
# building session times the trunk faster than any later one.
$(PNR_DIR)/3_cts_tree.odb: $(PNR_DIR)/2_place.odb flow/cts.tcl $(LAYOUT_SCRIPTS) $(PNR_SDC)
	rm -f $@
	set -o pipefail; $(PNR) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/3_cts_tree.log
	test -f $@

$(PNR_DIR)/3_cts.odb: $(PNR_DIR)/3_cts_tree.odb flow/clock_balance.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	set -o pipefail; $(PNR) flow/clock_balance.tcl 2>&1 | tee $(PNR_DIR)/logs/3_cts.log
	test -f $@

$(PNR_DIR)/4_route.odb: $(PNR_DIR)/3_cts.odb flow/route.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	set -o pipefail; ROUTE_STEP=global $(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/4_route.log
	test -f $@

# The detailed route is pinned to eight threads, so that its result does
# not depend on the machine.
$(PNR_DIR)/5_droute.odb: private PNR_THREADS = 8
$(PNR_DIR)/5_droute.odb: $(PNR_DIR)/4_route.odb flow/route.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	set -o pipefail; ROUTE_STEP=detailed $(PNR) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/5_droute.log
	test -f $@
$(PNR_DIR)/5_droute.def: $(PNR_DIR)/5_droute.odb ;

# The ECO round judges hold at FF alone before and after, and repairs with
# both corners loaded. Where nothing fails it passes the database on as it
# is. Its detailed route is pinned to eight threads as well.
$(PNR_DIR)/5_eco.odb: private PNR_THREADS = 8
$(PNR_DIR)/5_eco.odb: $(PNR_DIR)/5_droute.odb flow/eco.tcl $(LAYOUT_SCRIPTS)
	rm -f $@ $(PNR_DIR)/reports/5_eco*
	set -o pipefail; ECO_STEP=hold ECO_STAGE=5_droute $(PNR) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/5_eco.log
	set -o pipefail; ECO_STEP=repair $(PNR) flow/eco.tcl 2>&1 | tee -a $(PNR_DIR)/logs/5_eco.log
	set -o pipefail; ECO_STEP=hold ECO_STAGE=5_eco $(PNR) flow/eco.tcl 2>&1 | tee -a $(PNR_DIR)/logs/5_eco.log
	test -f $@
$(PNR_DIR)/5_eco.def: $(PNR_DIR)/5_eco.odb ;

$(PNR_DIR)/6_final.odb: $(PNR_DIR)/5_eco.odb flow/finish.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	set -o pipefail; $(PNR) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/logs/6_final.log
	test -f $@
$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.odb ;

$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.def flow/gds.py
	rm -f $@
	klayout -zz -rd def=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd layouts="$(CELL_GDS)" \
	  -rd black_boxes='fake.*' -r flow/gds.py 2>&1 | tee $(PNR_DIR)/logs/6_final_gds.log
	test -f $@

# Insertion and skew by domain and SRAM group, one corner a session, since
# with both loaded the divided clock mixes their latencies. Every corner runs,
# and any miss fails the whole.
clock-report: $(PNR_DIR)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	@status=0; \
	for corner in ss ff; do \
	  CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$$corner $(PNR) flow/clock_report.tcl \
	    > $(PNR_DIR)/logs/clock_$(CLOCK_STAGE)_$$corner.log 2>&1 || status=1; \
	  grep -h -E '^clock|Error' $(PNR_DIR)/logs/clock_$(CLOCK_STAGE)_$$corner.log; \
	done; \
	exit $$status

# The inner make takes the final DEF as it stands, so that it never starts
# the earlier stages again on its own.
route-picture: $(PNR_DIR)/6_final.def
	$(MAKE) --no-print-directory -o $< layout-picture LAYOUT_DEF=$<

# Spare islands marked on the final layout. The marks are the viewer's
# highlight and labels, which exist only in its window, so it runs with
# -gui on an offscreen display. The DEF is taken as it stands.
SPARES_DEF ?= $(PNR_DIR)/6_final.def
spares-picture: flow/spares_picture.tcl
	@test -f $(SPARES_DEF) || { echo "spares picture: no $(SPARES_DEF)"; exit 1; }
	rm -f $(PNR_DIR)/spares_large.png
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(SPARES_DEF) LAYOUT_PNG=$(PNR_DIR)/spares_large.png \
		$(OPENROAD) -gui flow/spares_picture.tcl
	convert $(PNR_DIR)/spares_large.png -resize 1000x -colors 32 PNG8:doc/spares.png
