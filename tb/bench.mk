# Top-level testbench: 'make bench' builds it in Verilator and runs every
# plusargs entry of design.json, as sign-off does

BENCH_DIR := $(BUILD)/bench
BENCH_SOURCES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_MACROS := $(sort $(wildcard tb/macros/*.sv))
BENCH_PERIOD = $(shell python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
BENCH_JOBS ?= 2
BENCH_4STATE_TEST ?= backtoback

VERILATOR ?= verilator
BENCH_VERILATOR_FLAGS := --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module tni_tb

.PHONY: bench bench-build bench-4state

bench-build: $(BENCH_DIR)/Vtni_tb

$(BENCH_DIR)/Vtni_tb: $(BENCH_MACROS) $(BENCH_SOURCES) design.json tb/bench.mk
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) -j $(BENCH_JOBS) -Mdir $(BENCH_DIR)/obj -o ../Vtni_tb \
	  $(BENCH_MACROS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 || { tail -n 40 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line of its own (Verilator's closing lines
# start with '- ') is BENCH PASS and no line says BENCH FAIL.
bench: $(BENCH_DIR)/Vtni_tb
	@python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" \
	  > $(BENCH_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/Vtni_tb $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(BENCH_DIR)/$$name.log; then \
	    printf 'PASS  %-24s %6d ms\n' "$$name" "$$ms"; \
	  else \
	    printf 'FAIL  %-24s %6d ms  %s\n' "$$name" "$$ms" "$(BENCH_DIR)/$$name.log"; \
	    grep -m 5 'BENCH FAIL' $(BENCH_DIR)/$$name.log | sed 's/^/      /'; \
	    failed=1; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	exit $$failed

# one run in the four-state simulator
bench-4state:
	mkdir -p $(BENCH_DIR)
	set -o pipefail; $(SIMULATE_SEEDED) $(BENCH_MACROS) $(BENCH_SOURCES) \
	  +test=$(BENCH_4STATE_TEST) +period_ns=$(BENCH_PERIOD) 2>&1 | tee $(BENCH_DIR)/4state_$(BENCH_4STATE_TEST).log
	grep -v '^- ' $(BENCH_DIR)/4state_$(BENCH_4STATE_TEST).log | tail -n 1 | grep -qx 'BENCH PASS'

# Proof that the sequencer equals its copy in which F_ROWS clears f_k on the
# inverted condition. It passes only on sby's exit 0.
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-seq

formal-seq:
	rm -rf $(FORMAL_DIR)
	mkdir -p $(FORMAL_DIR)
	cp rtl/tni_engine_pkg.sv rtl/tni_engine_seq.sv tb/formal/tni_engine_seq_f_k.sv tb/formal/tni_engine_seq_f_k.sby $(FORMAL_DIR)
	perl tb/formal/f_k_mutant.pl < rtl/tni_engine_seq.sv > $(FORMAL_DIR)/tni_engine_seq_mutant.sv
	cd $(FORMAL_DIR) && sby -f tni_engine_seq_f_k.sby > sby.log 2>&1; status=$$?; tail -n 3 $(FORMAL_DIR)/sby.log; exit $$status
