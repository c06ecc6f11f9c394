# Commands of the team's tools. Every other file reaches them through these
# variables.

# simulation: four-state, compiled and run at once
SIM_THREADS ?= 4
SIMULATE ?= poppy sim --threads $(SIM_THREADS)
SIM_SEED ?= 1
# a run with the seed above, and a parameter of the top set from the command line
SIMULATE_SEEDED = $(SIMULATE) --seed $(SIM_SEED)
sim_parameter = -G $(1)=$(2)
# the top, an include folder, and a netlist of kit cells run without their
# specify blocks (no delays, no timing checks)
sim_top = --top $(1)
sim_include = -I $(1)
SIM_NETLIST_OPTIONS := -nospecify

# synthesis: $(call synthesize,OUT_DIR,ENGINES,RTL_FILES)
SYNTH_THREADS ?= 8
SYNTH_SCRIPT := tools/synth.tcl
synthesize = gatesyn $(SYNTH_SCRIPT) top=tni engines=$(2) out=$(1) \
  threads=$(SYNTH_THREADS) "files=$(3)" "libs=$(SYNTH_LIBS)" \
  "macro_libs=$(MACRO_LIBS)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  sdc=$(FUNC_SDC) > $(1)/synth.log 2>&1

# synthesis of one level of the six-engine derivative
# $(call synthesize_level,OUT_DIR,TOP,ENGINES,RTL_FILES,SDC,BLACKBOXES,MORE_MACRO_LIBS)
# A black box without a Liberty view gets the synthesis's own guesses for its
# pin times.
synthesize_level = gatesyn $(SYNTH_SCRIPT) top=$(2) "engines=$(3)" "blackbox=$(6)" \
  out=$(1) threads=$(SYNTH_THREADS) "files=$(4)" "libs=$(SYNTH_LIBS)" \
  "macro_libs=$(MACRO_LIBS) $(7)" "lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
  sdc=$(5) > $(1)/synth.log 2>&1

# place and route: OpenROAD's command line and Tcl
PNR_THREADS ?= 4
PNR ?= laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)

# The router's tree builder spends skew on timing unless it is bounded, so
# its own limit (ps) goes to clock_tree_synthesis through the environment.
export PNR_CTS_ARGS ?= -max_skew 25

# The router's own settings for the six-engine top, sourced by its stages.
TNI6_PNR_HOOKS ?= tools/pnr_hooks.tcl

# pictures and anything that needs OpenROAD itself
OPENROAD ?= openroad -exit -no_init -no_splash -threads $(PNR_THREADS)

# equivalence of a netlist with the RTL; the netlist side reads every Vt,
# since the clock tree and repairs use SLVT cells
# $(call equivalence,WORK_DIR,NETLIST,STAGES_DIR,ENGINES[,RTL_FILES])
# RTL_FILES defaults to the design's own, and an ECO gives its patched copy.
# The checker refuses links and inputs in its own folder, so it runs in the
# real build folder with everything copied one level below. The scan outputs
# come off both sides, and scan_en is held at 0. Without a named reset no
# register pairs were found after 15 minutes, and the reference holds x (reads
# past the end of an array), so an x there may take any value.
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800
equivalence = rm -rf $(1) && mkdir -p $(1)/in && \
  cp -r $(3) $(1)/in/stages && \
  perl -0777 -pe '$(DROP_SCAN_OUT)' $(2) > $(1)/in/net.v && \
  gatesyn ref --top tni -G ENGINES=$(4) --remove-port scan_out --all-boxes \
    $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(or $(5),$(RTL_FILES)) \
    > $(1)/ref.log 2>&1 && \
  printf '%s\n' $(EQUIV_JOB_LINES) "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status; }

DROP_SCAN_OUT = s{(module\s+tni\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } split(/\s*,\s*/, $$2)) . $$3}se; \
  s{\boutput(\s+\[[^\]]*\])?\s+scan_out;}{wire$$1 scan_out;}; \
  s{^\s*assign\s+scan_out\b[^;]*;\n}{}mg

space := $(subst ,, )
comma := ,
EQUIV_JOB_LINES = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: 'tni'" \
  "verilog_design2_top: 'tni'" \
  "mode: replace" \
  "reset: {rst_n: 0}" \
  "reset_cycles: 8" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: report.json"

# equivalence of a routed netlist with the placed one, both of kit cells
# $(call equivalence_gates,WORK_DIR,PLACED_NETLIST,ROUTED_NETLIST[,TOP[,LIBERTY]])
# TOP is tni unless given, and tni_engine for the hardened engine. LIBERTY
# adds views of hardened blocks that the netlists instantiate, such as the
# engine's in the six-engine top.
# Registers keep their names through the layout, so they are paired one to
# one and every pin is compared, scan pins and ports included. A copy of a
# clock gate made by the clock tree must have the same inputs as its gate.
EQUIV_GATES_WALL_S ?= 600
equivalence_gates = rm -rf $(1) && mkdir -p $(1)/in && \
  cp $(2) $(1)/in/placed.v && cp $(3) $(1)/in/routed.v && \
  printf '%s\n' $(EQUIV_GATES_JOB_LINES) "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS) $(5)))]" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status; }

EQUIV_GATES_JOB_LINES = \
  "input_paths: ['in/placed.v', 'in/routed.v']" \
  "verilog_design1_top: '$(or $(4),tni)'" \
  "verilog_design2_top: '$(or $(4),tni)'" \
  "registers: paired" \
  "cloned_gates: allow" \
  "clock: ['clk']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_GATES_WALL_S)" \
  "report_json: report.json"

# equivalence of a netlist after layout with a synthesized netlist that has
# no scan, such as an ECO's final netlist with its resynthesized RTL
# $(call equivalence_synth,WORK_DIR,SYNTH_NETLIST,NETLIST)
# Registers are paired by name, so the netlist must carry the RTL's names.
# scan_en is held at 0 and the scan outputs come off both sides. A scan input
# reads registers that the synthesized netlist leaves unread, which the
# checker's guard against pulses would refuse, so that guard is off.
EQUIV_SYNTH_WALL_S ?= 900
equivalence_synth = rm -rf $(1) && mkdir -p $(1)/in && \
  perl -0777 -pe '$(DROP_SCAN_OUT)' $(2) > $(1)/in/synth.v && \
  perl -0777 -pe '$(DROP_SCAN_OUT)' $(3) > $(1)/in/net.v && \
  printf '%s\n' $(EQUIV_SYNTH_JOB_LINES) "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status; }

EQUIV_SYNTH_JOB_LINES = \
  "input_paths: ['in/synth.v', 'in/net.v']" \
  "verilog_design1_top: 'tni'" \
  "verilog_design2_top: 'tni'" \
  "registers: paired" \
  "cloned_gates: allow" \
  "clock: ['clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_SYNTH_WALL_S)" \
  "report_json: report.json"

# equivalence of the hardened engine's netlist with its RTL
# $(call equivalence_engine,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
# The engine's reset is the top's synchronized one, active high. The scan
# outputs come off both sides and scan_en is held at 0.
equivalence_engine = rm -rf $(1) && mkdir -p $(1)/in && \
  cp -r $(3) $(1)/in/stages && \
  perl -0777 -pe '$(call drop_scan_out,tni_engine)' $(2) > $(1)/in/net.v && \
  gatesyn ref --top tni_engine --remove-port scan_out --all-boxes \
    $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) \
    > $(1)/ref.log 2>&1 && \
  printf '%s\n' $(call level_job_lines,tni_engine,{rst: 1}) "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status; }

# equivalence of the six-engine top's netlist with its RTL, the engines
# black boxes compared at their pins
# $(call equivalence_top6,WORK_DIR,NETLIST,STAGES_DIR,RTL_FILES)
# The layout stitches the engines' scan inputs into the top's chains, where
# the RTL ties them low. With scan_en held at 0 nothing reads them, so the
# netlist's copy ties them low again before the proof.
equivalence_top6 = rm -rf $(1) && mkdir -p $(1)/in && \
  cp -r $(3) $(1)/in/stages && \
  perl -0777 -pe '$(call drop_scan_out,tni) $(TIE_ENGINE_SCAN_IN)' $(2) > $(1)/in/net.v && \
  gatesyn ref --top tni -G ENGINES=6 --blackbox tni_engine --remove-port scan_out --all-boxes \
    $(addprefix --lib ,$(SYNTH_LIBS) $(MACRO_LIBS)) \
    --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(4) \
    > $(1)/ref.log 2>&1 && \
  printf '%s\n' $(call level_job_lines,tni,{rst_n: 0}) "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SS_LIBS) $(MACRO_LIBS)))]" \
    > $(1)/job.yaml && \
  cd $$(realpath $(1)) && { eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log; exit $$status; }

drop_scan_out = s{(module\s+$(1)\s*\()(.*?)(\);)}{$$1 . join(", ", grep { $$_ ne "scan_out" } split(/\s*,\s*/, $$2)) . $$3}se; \
  s{\boutput(\s+\[[^\]]*\])?\s+scan_out;}{wire$$1 scan_out;}; \
  s{^\s*assign\s+scan_out\b[^;]*;\n}{}mg;

TIE_ENGINE_SCAN_IN = s{(\btni_engine\s+\S+\s*\((?:(?!\);).)*?\.scan_in\s*\()((?:[^()]|\([^()]*\))*)(\))}{$$1 . "2'\''b00" . $$3}sge;

level_job_lines = \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "mode: replace" \
  "reset: $(2)" \
  "reset_cycles: 8" \
  "golden_x: dont_care" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "control_rule: off" \
  "constants: {scan_en: 0}" \
  "hints: ['in/stages']" \
  "threads: $(EQUIV_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: report.json"
