# Team tools

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIM ?= poppy

SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | tail -1)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | tail -1)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null | tail -1)
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null | head -1)

SYNTH_SCRIPTS := tools/synth.tcl
EQUIV_SCRIPTS := tools/eqcheck.yaml.in tools/strip_ports.tcl
EQUIV_DIR := $(BUILD)/eqcheck
EQUIV_RESULT := $(EQUIV_DIR)/passed

SYNTH_LIBS := $(call setting,synth_libraries)
SCAN_OUTPUT_PORTS := $(call setting,scan_output_ports)
EQUIV_CLOCKS = $(subst $(space),$(comma)$(space),$(foreach clock,$(call setting,clocks),'$(clock)'))
SCAN_ENABLE := $(call setting,scan_enable)
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SYNTH_LIBS),'inputs/$(notdir $(lib))'))

.PHONY: tools-check

# Check that every tool is installed
tools-check:
	@for tool in $(SYNTH) $(PNR) $(EQUIV) $(SIM); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: $(SYNTH_VERSION)"
	@echo "tools: $(PNR_VERSION)"
	@echo "tools: $(EQUIV_VERSION)"
	@echo "tools: $(SIM_VERSION)"

# Synthesis
# The log is kept in the reports, and the exit code travels through a file
# because the log is also shown.
$(BUILD)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -rf $(BUILD)/1_synth_stages
	{ $(SYNTH) $(SYNTH_SCRIPTS) $(RTL_FILES) 2>&1; echo $$? > $(BUILD)/logs/1_synth.rc; } \
	  | tee $(BUILD)/reports/synth.log
	@exit $$(cat $(BUILD)/logs/1_synth.rc)
	@grep -h "FLOW-040" $(BUILD)/reports/synth.log

# Synthesis onto the spare kinds, for a metal ECO: sources, netlist, log
spare_synthesize = { SPARE_SYNTH_OUT=$(2) $(SYNTH) tools/spare_synth.tcl $(1) > $(3) 2>&1; } \
  || { tail -5 $(3); echo "spare synth: FAIL, see $(3)"; exit 1; }

$(STAMPS)/spare_synth.md5: FORCE | $(TECH_OUTPUTS)
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS) tools/spare_synth.tcl $(SETTINGS) $(STAMPS)/tech.md5,$(SYNTH_VERSION))

$(BUILD)/1_spare_synth.v: $(STAMPS)/spare_synth.md5
	@mkdir -p $(BUILD)/reports
	$(call spare_synthesize,$(RTL_FILES),$@,$(BUILD)/reports/spare_synth.log)
	@grep -h "FLOW-040" $(BUILD)/reports/spare_synth.log

# Equivalence
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the build folder's real path with every input one folder below.
# Scan stays off and the scan outputs, which only the layout drives, are
# taken off both sides.
$(EQUIV_RESULT): $(STAMPS)/equivalence.md5
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --remove-port ,$(SCAN_OUTPUT_PORTS)) \
	  --findings $(EQUIV_DIR)/inputs/reference.findings -o $(EQUIV_DIR)/inputs/reference.v $(RTL_FILES)
	tclsh tools/strip_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/inputs/netlist.v $(DESIGN) $(SCAN_OUTPUT_PORTS)
	cp $(SYNTH_LIBS) $(EQUIV_DIR)/inputs/
	cp -r $(BUILD)/1_synth_stages $(EQUIV_DIR)/inputs/stages
	golden_x=$$(grep -q '^x ' $(EQUIV_DIR)/inputs/reference.findings && echo dont_care || echo free); \
	sed -e "s/@DESIGN@/$(DESIGN)/g" -e "s/@THREADS@/$(THREADS)/" -e "s/@GOLDEN_X@/$$golden_x/" \
	  -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE)|" \
	  tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	@echo "eqcheck: proving $(EQUIV_NETLIST)"
	cd "$$(realpath $(EQUIV_DIR))" && $(EQUIV) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -3 run.log; exit $$status
	touch $@

# Simulation
# The simulator compiles and runs in one call, in four states, and exits 1 on
# $error or a failed assertion. Kit cells run on their functional models
# without specify blocks, and every flip-flop model gets a unit delay, so that
# no clock tree of zero-delay buffers can race the data it clocks.
SIM_OPTIONS := --threads 1 --seed 1 -nospecify +define+FUNCTIONAL +define+UNIT_DELAY=\#1
SIM_TIMEOUT := 600

# Run a testbench: top, sources, log, then plusargs and defines
# The run is one shell command whose status is the simulator's, so a recipe
# can test it, and a run over the time limit fails.
simulate = (mkdir -p $(dir $(3)); \
  { timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) --top $(1) $(2) $(4) 2>&1; echo $$? > $(3).rc; } | tee $(3); \
  exit $$(cat $(3).rc))

include tools/in_step.mk
