# Register revision 2 as a metal-only ECO. rtl/, tb/ and tests/ stay at
# revision 1 so that make rebuilds the frozen database. The patches below
# are applied to a copy under the build folder.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rev2-rtl.patch eco/rev2-bench.patch
ECO_BASE := $(shell find rtl tb tests model -type f -not -name '*.pyc') design.json
ECO_SIGNOFF_CORES ?= 4

.PHONY: eco-src eco-bench eco-unit

eco-src: $(ECO_SRC)/design.json

# The copy is made afresh whenever a patch or a base file changes. A patch
# must apply exactly (no fuzz), so that a change of the base stops here.
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(ECO_BASE) eco/eco.mk eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb tests model $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(ECO_SRC) > $@.tmp
	mv $@.tmp $@

# Sign-off reads the copy through its variable 'build', which must name the
# same folder as BUILD, as seen from the repository root. Releases and CI
# use the default, build.
eco-bench: eco-src
	signoff run signoff/tni_rev2.toml -D build=$(BUILD) -j $(ECO_SIGNOFF_CORES) \
	  --only lock,design,bench,coverage,mutants --out $(ECO_DIR)/signoff-bench

# unit tests of the register file and the RE input, run inside the copy
eco-unit: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) -f $(CURDIR)/tools/tools.mk \
	  -f tests/unit/regs/unit.mk -f tests/unit/re_in/unit.mk \
	  BUILD=$(abspath $(ECO_DIR)) unit-regs unit-re_in
