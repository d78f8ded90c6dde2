# Shared units against a block's last release
# A block whose releases keep their own copy of a unit names it in
# SHARED_UNITS, and the unit's shared form stands in units/. The block's last
# release, rebuilt with each such copy replaced by the shared form at its
# default parameters, must equal that release's RTL. The comparison is made
# at the top, since a shared form may have ports that the copy lacks.

SHARED_UNITS ?=
SHARED_DIR ?= units
IN_STEP_DIR := $(BUILD)/in-step
LAST_RELEASE_PREFIX := $(subst $(space),,$(foreach release,$(wordlist 2,$(words $(RELEASES)),$(RELEASES)),next-))

.PHONY: in-step in-step-bad in-step-here

# Sources with the shared forms in place of the release's copies
IN_STEP_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(basename $(notdir $(file))),$(SHARED_UNITS)),$(SHARED_DIR)/$(notdir $(file)),$(file)))
IN_STEP_REFERENCE_FILES ?= $(RTL_FILES)

# Each shared unit equals the last release's copy
in-step:
	@test -n "$(SHARED_UNITS)" || { echo "in-step: $(DESIGN) names no shared unit"; exit 1; }
	@$(MAKE) --no-print-directory $(LAST_RELEASE_PREFIX)in-step-here

# Negative case: against the first release, whose copies later releases
# changed, the proof must find a difference
in-step-bad:
	@test -n "$(SHARED_UNITS)" || { echo "in-step: $(DESIGN) names no shared unit"; exit 1; }
	@$(MAKE) --no-print-directory $(LAST_RELEASE_PREFIX)in-step-here IN_STEP_BAD=1 \
	  IN_STEP_REFERENCE_FILES="$(RTL_FILES)" IN_STEP_DIR=$(abspath $(BUILD))/in-step-bad

# Synthesize the shared build, write the reference and prove the two equal
# The checker runs in the folder's real path with its inputs one folder below.
in-step-here: $(RTL_FILES) $(addprefix $(SHARED_DIR)/,$(addsuffix .sv,$(SHARED_UNITS))) | $(TECH_OUTPUTS)
	@echo "in-step: release $(RELEASE) with $(SHARED_UNITS) from $(SHARED_DIR), against $(if $(IN_STEP_BAD),the first release's RTL,its own RTL)"
	rm -rf $(IN_STEP_DIR)
	mkdir -p $(IN_STEP_DIR)/inputs
	cp $(SYNTH_LIBS) $(IN_STEP_DIR)/inputs/
	$(SYNTH) --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --same-polarity --threads $(THREADS) \
	  --stages $(IN_STEP_DIR)/inputs/stages -o $(IN_STEP_DIR)/inputs/netlist.v $(IN_STEP_FILES) > $(IN_STEP_DIR)/synth.log 2>&1 \
	  || { tail -5 $(IN_STEP_DIR)/synth.log; exit 1; }
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(IN_STEP_DIR)/inputs/reference.findings \
	  -o $(IN_STEP_DIR)/inputs/reference.v $(IN_STEP_REFERENCE_FILES) > $(IN_STEP_DIR)/reference.log 2>&1 \
	  || { tail -5 $(IN_STEP_DIR)/reference.log; exit 1; }
	golden_x=$$(grep -q '^x ' $(IN_STEP_DIR)/inputs/reference.findings && echo dont_care || echo free); \
	sed -e "s/@DESIGN@/$(DESIGN)/g" -e "s/@THREADS@/$(THREADS)/" -e "s/@GOLDEN_X@/$$golden_x/" \
	  -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" -e "s|@SCAN_ENABLE@|$(SCAN_ENABLE)|" \
	  tools/eqcheck.yaml.in > $(IN_STEP_DIR)/job.yaml
	@cd "$$(realpath $(IN_STEP_DIR))" && { $(EQUIV) --config job.yaml > run.log 2>&1; echo $$? > status; tail -1 run.log; }
	@status=$$(cat $(IN_STEP_DIR)/status); \
	if [ -z "$(IN_STEP_BAD)" ]; then \
	  if [ "$$status" = 0 ]; then echo "in-step: PASS, the shared units equal release $(RELEASE)'s"; \
	  else echo "in-step: FAIL, exit $$status"; exit 1; fi; \
	elif [ "$$status" = 1 ] && grep -q "NOT-EQUIVALENT" $(IN_STEP_DIR)/run.log; then \
	  echo "check: the shared units differ from the first release's, as they must"; \
	else echo "check: the shared units were not shown to differ from the first release's (exit $$status)"; exit 1; fi
