# Register revision 2 built from spares on the frozen layout

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/tni.v
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_NETS := $(ECO_DIR)/rev2_nets.tcl
ECO_FINAL := $(ECO_PNR_DIR)/rev2_final
eco_rtl_files = $$(python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")

.PHONY: eco-rev2 eco-synth eco-nets eco-patch eco-gds eco-compare eco-chains eco-scan

# Everything of the ECO: the checks all run, and any failure fails the whole.
# 'eco' also names the ECO round's stage in flow/route.mk, which the base
# needs anyway.
eco: eco-rev2

eco-rev2: $(ECO_FINAL).odb
	@status=0; \
	for step in eco-gds eco-compare eco-chains eco-timing eco-clock-report eco-equiv eco-scan; do \
	  $(MAKE) --no-print-directory $$step || status=1; \
	done; \
	exit $$status

# The ECO starts from the release 1.1 layout that make has just rebuilt from
# the frozen RTL and scripts. Its final DEF must match the checksum recorded
# at that release, which 'make eco-base-checksum' wrote. The target never
# replaces a recorded checksum unless ECO_BASE_RENEW=1 is given, because a
# new one would let the ECO pass on a base that is no longer release 1.1.
ECO_BASE_CHECKSUM := eco/base.sha256
ECO_BASE_RENEW ?= 0

.PHONY: eco-base-checksum eco-base-check

eco-base-checksum: $(PNR_DIR)/6_final.def
	@if [ -e $(ECO_BASE_CHECKSUM) ] && [ "$(ECO_BASE_RENEW)" != 1 ]; then \
	  echo "eco: $(ECO_BASE_CHECKSUM) already records the base, and only ECO_BASE_RENEW=1 replaces it  FAIL"; exit 1; fi
	cd $(PNR_DIR) && sha256sum 6_final.def > $(CURDIR)/$(ECO_BASE_CHECKSUM)
	cat $(ECO_BASE_CHECKSUM)

eco-base-check: $(ECO_DIR)/base.checked

$(ECO_DIR)/base.checked: $(PNR_DIR)/6_final.def $(ECO_BASE_CHECKSUM)
	mkdir -p $(@D)
	@cd $(PNR_DIR) && sha256sum --check --status $(CURDIR)/$(ECO_BASE_CHECKSUM) || { \
	  echo "eco: $(PNR_DIR)/6_final.def is not the release 1.1 layout of $(ECO_BASE_CHECKSUM), so the ECO stops"; exit 1; }
	@echo "eco: $(PNR_DIR)/6_final.def matches $(ECO_BASE_CHECKSUM)"
	touch $@

# the patched RTL, synthesized as the base is
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_SRC)/design.json $(FUNC_SDC) $(SYNTH_SCRIPT)
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(call synthesize,$(ECO_SYNTH_DIR),$(ENGINES),$(eco_rtl_files))
	test -s $@

# what differs from the frozen netlist, and the nets the patch reads
eco-nets: $(ECO_NETS)

ECO_LIBERTY := $(call cell_libs,RVT,SS)

$(ECO_NETS): $(PNR_DIR)/6_final.v $(ECO_SYNTH_NETLIST) eco/rev2_nets.py
	python3 eco/rev2_nets.py --base $(PNR_DIR)/6_final.v --base-record $(SYNTH_DIR)/registers.tsv \
	  --patched $(ECO_SYNTH_NETLIST) --patched-record $(ECO_SYNTH_DIR)/registers.tsv \
	  --liberty $(ECO_LIBERTY) --tcl $@.tmp --report $(ECO_DIR)/rev2_nets.rpt
	mv $@.tmp $@

# the patch from spares, its route and the final views; the route is pinned
# to eight threads as the flow's
eco-patch: $(ECO_FINAL).odb

$(ECO_FINAL).odb: private PNR_THREADS = 8
$(ECO_FINAL).odb: $(ECO_DIR)/base.checked $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final_scan_chains.txt $(ECO_NETS) \
  eco/rev2.tcl $(LAYOUT_SCRIPTS)
	rm -f $@
	mkdir -p $(ECO_PNR_DIR)/reports $(ECO_PNR_DIR)/logs
	set -o pipefail; PNR_RESULTS=$(ECO_PNR_DIR) ECO_BASE_ODB=$(PNR_DIR)/6_final.odb \
	  ECO_BASE_SCAN=$(PNR_DIR)/6_final_scan_chains.txt ECO_SCAN=$(ECO_FINAL)_scan_chains.txt \
	  ECO_NETS=$(ECO_NETS) $(PNR) eco/rev2.tcl 2>&1 | tee $(ECO_PNR_DIR)/logs/rev2.log
	test -f $@

# Setup, hold and limits of the frozen layout and of the ECO, in both modes
# at SS, TT and FF, one corner a session as the flow's ECO round judges hold.
# The ECO's repair round is not run here: a miss stops the ECO, and is mended
# by hand with spare buffers or inverters and routing.
ECO_TIMING_DIR := $(ECO_DIR)/timing
ECO_TIMING_REPORT := $(ECO_PNR_DIR)/reports/rev2_timing.rpt

.PHONY: eco-timing eco-clock-report

eco-timing: $(ECO_FINAL).odb eco/timing.tcl
	mkdir -p $(ECO_TIMING_DIR)
	@for layout in base eco; do \
	  if [ $$layout = base ]; then odb=$(PNR_DIR)/6_final.odb; spef=$(PNR_DIR)/6_final.spef; \
	  else odb=$(ECO_FINAL).odb; spef=$(ECO_FINAL).spef; fi; \
	  for mode in func shift; do for corner in ss tt ff; do \
	    out=$(ECO_TIMING_DIR)/$${layout}_$${mode}_$$corner.txt; rm -f $$out; \
	    ECO_TIMING_CORNER=$$corner ECO_TIMING_ODB=$$odb ECO_TIMING_SPEF=$$spef ECO_TIMING_LABEL=$$layout \
	      ECO_CLOCK_LEAVES=$(ECO_PNR_DIR)/rev2_clock_leaves.txt \
	      ECO_TIMING_OUT=$$out PNR_SDC=constraints/$$mode.sdc PNR_RESULTS=$(ECO_PNR_DIR) \
	      $(PNR) eco/timing.tcl > $$out.log 2>&1 || { tail -n 5 $$out.log; exit 1; }; \
	  done; done; \
	done
	@{ echo "tni before and after the ECO: slack in ps, failing endpoints, worst slack through the patch's nets,"; \
	  echo "and slew, capacitance and fanout violations; extracted parasitics, OCV and uncertainty."; \
	  echo "Each clock leaf that took a new register: its sinks, their latency, and the worst slack into them."; \
	  echo ""; \
	  for mode in func shift; do for corner in ss tt ff; do \
	    cat $(ECO_TIMING_DIR)/base_$${mode}_$$corner.txt $(ECO_TIMING_DIR)/eco_$${mode}_$$corner.txt; \
	  done; done; } > $(ECO_TIMING_REPORT)
	@cat $(ECO_TIMING_REPORT)
	@awk '$$1 == "eco" { runs++ } \
	  $$1 == "eco" && ($$5 < 0 || $$7 > 0 || $$9 < 0 || $$11 > 0 || $$16 + $$17 + $$18 > 0) { bad = 1 } \
	  END { if (bad || runs != 6) { print "eco timing: a miss, or a session missing, after the ECO  FAIL"; exit 1 } \
	  else print "eco timing: every mode and corner met  PASS" }' $(ECO_TIMING_REPORT)

# insertion and skew with the new sinks, as the flow's clock report
eco-clock-report: $(ECO_FINAL).odb
	@$(MAKE) --no-print-directory clock-report PNR_DIR=$(ECO_PNR_DIR) CLOCK_STAGE=rev2_final \
	  -o $(ECO_FINAL).odb

# Proofs, in two steps as for the base. The final netlist is proved equal to
# the synthesized patched netlist register by register, and that netlist to
# the patched RTL. The final netlist against the RTL in one proof gave no
# answer in 25 minutes, because of the clock tree's copies of clock gates,
# as the base's routed netlist did. The used spares carry their layout
# names, so the first step reads a copy of the netlist in which they take
# their RTL registers' names, from the map that the patch writes.
ECO_EQUIV_DIR ?= $(ECO_DIR)/equiv
ECO_NAMED_NETLIST := $(ECO_EQUIV_DIR)/rev2_final_named.v
ECO_EQUIV_NETLIST ?= $(ECO_FINAL).v
ECO_RTL_NETLIST ?= $(ECO_SYNTH_NETLIST)

.PHONY: eco-equiv eco-equiv-synth eco-equiv-rtl

eco-equiv:
	@status=0; \
	$(MAKE) --no-print-directory eco-equiv-synth || status=1; \
	$(MAKE) --no-print-directory eco-equiv-rtl || status=1; \
	exit $$status

RENAME_REGISTERS = open(my $$map, "<", shift) or die; while (<$$map>) { my ($$from, $$to) = split; $$name{$$from} = $$to } \
  while (<>) { s/^(\s*\w+\s+)(\S+)(\s*\()/exists $$name{$$2} ? "$$1\\$$name{$$2} $$3" : "$$1$$2$$3"/e; print }

# The copy may differ from the netlist in those names alone: renamed back,
# it must give the netlist again line for line, each name used once.
CHECK_RENAMED = open(my $$map, "<", shift) or die; while (<$$map>) { my ($$from, $$to) = split; $$back{$$to} = $$from; $$names++ } \
  open(my $$copy, "<", shift) or die; open(my $$netlist, "<", shift) or die; my ($$lines, $$renamed, $$differ) = (0, 0, 0); \
  while (my $$line = <$$copy>) { \
    if ($$line =~ /^(\s*\w+\s+)\\(\S+) (.*)$$/s && exists $$back{$$2}) { $$line = "$$1$$back{$$2}$$3"; $$renamed++ } \
    my $$original = <$$netlist>; $$lines++; $$differ++ unless defined $$original && $$original eq $$line } \
  $$differ++ while <$$netlist>; \
  printf "eco: renamed copy, %d lines, %d of %d names renamed back, %d lines differ from the netlist  %s\n", \
    $$lines, $$renamed, $$names, $$differ, $$differ || $$renamed != $$names ? "FAIL" : "PASS"; \
  exit($$differ || $$renamed != $$names ? 1 : 0)

$(ECO_NAMED_NETLIST): $(ECO_EQUIV_NETLIST) $(ECO_PNR_DIR)/rev2_register_names.txt
	mkdir -p $(@D)
	perl -e '$(RENAME_REGISTERS)' $(ECO_PNR_DIR)/rev2_register_names.txt $(ECO_EQUIV_NETLIST) > $@.tmp
	perl -e '$(CHECK_RENAMED)' $(ECO_PNR_DIR)/rev2_register_names.txt $@.tmp $(ECO_EQUIV_NETLIST)
	mv $@.tmp $@

close := )

# Both proofs need the make functions of tools/tools.mk that take a
# synthesized netlist and a patched copy of the RTL; a missing one fails.
eco-equiv-synth: $(ECO_NAMED_NETLIST) $(ECO_SYNTH_NETLIST)
	@test -n '$(if $(value equivalence_synth),defined)' || { echo "eco: no equivalence_synth in tools/tools.mk  FAIL"; exit 1; }
	$(call equivalence_synth,$(ECO_EQUIV_DIR)/synth,$(ECO_SYNTH_NETLIST),$(ECO_NAMED_NETLIST))

eco-equiv-rtl: $(ECO_RTL_NETLIST)
	@test -n '$(findstring RTL_FILES$(close)$(close),$(value equivalence))' || { echo "eco: equivalence in tools/tools.mk takes no RTL files  FAIL"; exit 1; }
	$(call equivalence,$(ECO_EQUIV_DIR)/rtl,$(ECO_RTL_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ENGINES),$(eco_rtl_files))

# The floorplan check's scan rules on the ECO's connections: every chain
# from scan_in to scan_out, one clock each (traced from each flop's clock
# pin through the tree to clk or the divider's gate), balanced, and no
# unused spare on a chain. The check reads every bracketed pair of a net as
# a pin, so the wires are left out of the DEF that it gets.
ECO_CHAINS_DEF := $(ECO_DIR)/checks/rev2_final_connections.def

eco-chains: $(ECO_FINAL).odb flow/check_floorplan.py
	mkdir -p $(ECO_DIR)/checks
	awk '/^NETS /{nets = 1} /^END NETS/{nets = 0} \
	  nets && /^ *(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) / { if (/;[ \t]*$$/) print "      ;"; next } { print }' \
	  $(ECO_FINAL).def > $(ECO_CHAINS_DEF)
	set -o pipefail; python3 flow/check_floorplan.py --floorplan $(PNR_DIR)/1_floorplan.def --placed $(ECO_CHAINS_DEF) \
	  | tee $(ECO_DIR)/checks/rev2_chains.log | grep -v '^PASS macro'

# the scan shift through all 16 chains, with the new order
eco-scan: $(ECO_FINAL).odb
	@$(MAKE) --no-print-directory check-scan CHECKS_DIR=$(ECO_DIR)/checks SCAN_NETLIST=$(ECO_FINAL).v \
	  SCAN_ORDER=$(ECO_FINAL)_scan_chains.txt

# GDS, merged as the flow's
eco-gds: $(ECO_FINAL).gds

$(ECO_FINAL).gds: $(ECO_FINAL).odb flow/gds.py
	rm -f $@
	klayout -zz -rd def=$(ECO_FINAL).def -rd out=$@ -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd layouts="$(CELL_GDS)" \
	  -rd black_boxes='fake.*' -r flow/gds.py 2>&1 | tee $(ECO_PNR_DIR)/logs/rev2_final_gds.log
	test -f $@

# every cell, pin, power shape and fill cell as in the frozen layout, and
# the layers whose wires changed
eco-compare: $(ECO_FINAL).odb eco/compare_layout.py
	python3 eco/compare_layout.py --base $(PNR_DIR)/6_final.def --eco $(ECO_FINAL).def \
	  --tech-lef $(TECH_LEF) --report $(ECO_PNR_DIR)/reports/rev2_compare.rpt
