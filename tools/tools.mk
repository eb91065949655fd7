# Tools of the flow and their options

# Synthesis, by a script that takes the SYNTH_* settings from the environment
SYNTH_TOOL = gatesyn
SYNTH_RUN = SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD) SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_RTL="$(RTL_FILES)" \
  SYNTH_SDC="$(FLOW_SDC)" SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  $(SYNTH_TOOL) tools/synth.tcl

# Synthesis that keeps every module, for the count of cells by unit only
SYNTH_UNITS_RUN = SYNTH_TOP=$(TOP) SYNTH_OUT=$(BUILD)/units SYNTH_THREADS=$(THREADS) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_BLACKBOXES="$(BLACKBOXES)" SYNTH_RTL="$(RTL_FILES)" \
  SYNTH_SDC="$(FLOW_SDC)" SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
  $(SYNTH_TOOL) tools/synth_units.tcl

# Reference of the RTL for equivalence, without the ports that scan rewires
SYNTH_REFERENCE = $(SYNTH_TOOL) ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
  $(foreach module,$(BLACKBOXES),--blackbox $(module)) \
  $(foreach port,$(SCAN_OUTPUTS),--remove-port $(port)) --threads $(THREADS)

# Lines of the synthesis report that the build prints
SYNTH_SUMMARY = grep -h "^cells\|^registers\|^area\|^worst slack"

# Layout: the ORFS flow and our scripts run on the router. A level's
# settings reach the tree builder's own skew bound through the hook
# CTS_SKEW_TCL.
LAYOUT_TOOL = laypnr
LAYOUT_BATCH = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)
LAYOUT_HOOK_FILES = tools/cts_skew.tcl
ORFS_TOOLS = OPENROAD_EXE=$(shell command -v $(LAYOUT_TOOL)) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD)/synth.v) CTS_SKEW_TCL=$(abspath tools/cts_skew.tcl)
TIMING_SUMMARY = grep -h "^timing at\|^worst slack\|^wns\|^tns"

# Lines of the layout logs that the build prints: the clock tree, the hold
# buffers after it, and the last detailed routing pass with its antennas
CLOCK_TREE_SUMMARY = grep -h "CTS-0901\|RSZ-0032"
ROUTE_SUMMARY = awk '/DRT-0199/ {violations = $$0} /ANT-0002/ {antennas = $$0} /^Total wire length =/ {wire = $$0} \
  END {print violations; print antennas; print wire; if (violations == "" || antennas == "") exit 1}'

# The router's own options for the ECO on the routed database: its repair
# moves no cell that it keeps and places nothing again, its hold repair pads
# only the ends that miss the margin, its wiring check finds opens, which
# the design rule check leaves out, and its detailed route takes the nets
# cleared at a knot first, without timing
ECO_TOOL_SETTINGS = ECO_REPAIR_ARGS="-skip_cell_moves -skip_placing_again" ECO_HOLD_ARGS=-hold_missed_only \
  ECO_WIRING_CHECK=check_wiring ECO_FIRST_NETS_OPTION=-first_nets ECO_KNOT_ROUTE_ARGS=-no_timing

# Overflow left by the last global route of a stage log: the router reports
# it as GRT-9010 after each route, and only the last route counts. Edges over
# the routing reserve that still have free tracks are printed and pass, since
# detailed routing closes them; an edge short of tracks fails.
ROUTE_OVERFLOW = awk '/^global_route/ {routes++; overflow = ""} /GRT-9010/ {overflow = $$0} \
  END {if (!routes) {print "no global route in the log"; exit 1} \
  if (overflow == "") {print "global route: no overflow after " routes " routes"; exit 0} \
  print overflow; if (overflow !~ /all have free tracks/) exit 1}'

# Simulation
SIM_TOOL = poppy

# Equivalence: a job file from tools/eqcheck.yaml, run in its own real folder
EQUIV_TOOL = eqcheck
EQUIV_RUN = $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -h "Verdict" run.log; exit $$status
EQUIV_JOB = tools/eqcheck.yaml

# Equivalence from reset of a changed unit with its earlier version, on the
# template below with the unit's clocks, resets and held inputs filled in.
# The job's own budget (PROOF_BUDGET) stops the search, and timeout stops a
# run that overruns it by more than two minutes. The verdict file gets
# equivalent, different, undecided (no answer, or out of time) or failed
# (a refused input, or a tool that could not run).
EQUIV_PROOF_JOB = tools/eqcheck_proof.yaml
EQUIV_PROOF_RUN = timeout --kill-after=30 $$(( $(PROOF_BUDGET) + 120 )) $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
  status=$$?; grep -h "Verdict" run.log; \
  case $$status in 0) echo equivalent;; 1) echo different;; 2|124|137) echo undecided;; *) echo failed;; esac > verdict; \
  exit $$status

# A job line for a design whose clears all come from a reset synchronizer:
# their clear ends after a clock edge, never at one, so the checker takes no
# edge as the end of a clear
EQUIV_SYNCHRONIZED_CLEARS = race: hold

# Versions, for the run records
TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; \
  $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Check that every tool is installed, and print its version
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(SIM_TOOL) $(EQUIV_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@$(TOOL_VERSIONS)

# Cells of each unit at both levels, beside the flat synthesis of the flow,
# as the specification's generated table
.PHONY: unit-cells unit-cells-level
unit-cells:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory synth unit-cells-level LEVEL=$$level || exit 1; done
	@$(PYTHON) tools/unit_cells.py $(foreach level,$(LEVELS),--level $(level) build/$(level)/synth_cells.txt \
	  build/$(level)/units/cells.txt) --out doc/unit_cells.rst

unit-cells-level:
	@echo "Synthesis of $(LEVEL) by unit, log in $(BUILD)/units/synth.log"
	@mkdir -p $(BUILD)/units
	@$(FLOW_ENV) $(SYNTH_UNITS_RUN) > $(BUILD)/units/synth.log 2>&1 || { tail -30 $(BUILD)/units/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/units/results.txt
