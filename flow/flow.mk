# Flow library

BUILD ?= build/$(notdir $(BLOCK_DIR))
THREADS ?= 4
DESIGN_JSON ?= $(BLOCK_DIR)/design.json
export BUILD THREADS BLOCK_DIR

# Files of another block that this block's settings and scripts source, listed
# in BLOCK_SOURCES by its make settings, count among its settings.
BLOCK_SOURCES ?=

# Read the block's settings
# A setting that the block lacks stops make.
setting = $(or $(shell BLOCK_DIR=$(BLOCK_DIR) BUILD=$(BUILD) tclsh flow/setting.tcl $(1)),$(error $(BLOCK_DIR) gives no $(1)))
# A setting that may be empty, such as one whose default is none
optional_setting = $(shell BLOCK_DIR=$(BLOCK_DIR) BUILD=$(BUILD) tclsh flow/setting.tcl $(1))

DESIGN := $(call setting,design)
STAMPS := $(BUILD)/stamps
RTL_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))
CONSTRAINTS := $(call setting,sdc_files)
SETTINGS := flow/setup.tcl flow/kits/$(call setting,kit).tcl $(BLOCK_DIR)/settings.tcl $(BLOCK_SOURCES)
TECH_OUTPUTS := $(addprefix $(BUILD)/tech/,dont_use.txt clock_cells.txt macro_pins.txt layer_rc.tcl layer_rc_kit.tcl cut_resistance.tcl) \
  $(call setting,tech_libraries macro_lefs)

.PHONY: all tech synth equivalence ci clean FORCE

all: synth

# Find the release after this build's
# RELEASES lists the block's releases in order. The first is built from the
# sources, and each later one as an ECO on the one before, from the patches
# and tests in ECO_DIR/RELEASE.
RELEASE ?= $(firstword $(RELEASES))
RELEASE_BUILD ?= $(BUILD)
ECO_DIR ?= eco/$(notdir $(BLOCK_DIR))
release_after = $(if $(filter $(1),$(firstword $(2))),$(word 2,$(2)),$(if $(2),$(call release_after,$(1),$(wordlist 2,$(words $(2)),$(2)))))
ECO_RELEASE := $(call release_after,$(RELEASE),$(RELEASES))

include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include flow/checks.mk
ifneq ($(ECO_RELEASE),)
include flow/eco.mk
endif

# Stamp the inputs of a stage by content
# The stamp is rewritten only when the checksum of the inputs changes, so a
# stage is redone when its inputs' content changes and never for a new date.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $(basename $@)) inputs changed"; fi
endef

# Technology set-up
tech: $(TECH_OUTPUTS)

$(TECH_OUTPUTS) &: $(STAMPS)/tech.md5
	tclsh flow/tech.tcl

$(STAMPS)/tech.md5: FORCE
	$(call content_stamp,flow/tech.tcl $(SETTINGS) $(wildcard $(call setting,layer_rc_fitted_file)),$(PDK_ROOT))

# Synthesis
synth: $(BUILD)/1_synth.v

$(STAMPS)/synth.md5: FORCE | $(TECH_OUTPUTS)
	$(call content_stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPTS) $(SETTINGS) $(STAMPS)/tech.md5,$(SYNTH_VERSION))

# Equivalence
# The last netlist of the flow is the placed one.
EQUIV_NETLIST ?= $(BUILD)/3_place.v

equivalence: $(EQUIV_RESULT)

$(STAMPS)/equivalence.md5: FORCE | $(EQUIV_NETLIST) $(BUILD)/1_synth.v
	$(call content_stamp,$(EQUIV_NETLIST) $(RTL_FILES) $(EQUIV_SCRIPTS) $(STAMPS)/synth.md5,$(SYNTH_VERSION) $(EQUIV_VERSION))

# Sign-off runs of continuous integration
# Each run gets its own folder, since a run empties its folder first. The
# block's make settings can leave groups out of FUNCTION_GROUPS, such as
# coverage before its RTL freeze.
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
FUNCTION_GROUPS ?= lock,design,bench,coverage,mutants
CI_STEPS = signoff-function place equivalence signoff-early check-floorplan check-floorplan-bad \
  $(if $(SHARED_UNITS),in-step in-step-bad) $(ECO_CI_STEPS_ALL)

.PHONY: signoff-function signoff-early

signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only $(FUNCTION_GROUPS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/3_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(BUILD)/3_place.def --out $(BUILD)/signoff/early

# Sign-off of the layout
# The layout is made first. Sign-off's whole run and the own checks, each with
# its negative case, then run even after a failure, and the count closes. A
# block whose placement adds the spares also has its spares checked, and a
# block that takes another's pins has its abstract compared with them.
SIGNOFF_STEPS = signoff-full check-scan check-scan-bad check-xprop check-xprop-bad \
  check-rc check-rc-bad check-clocks check-clocks-bad margins margins-bad handoff handoff-bad handoff-readback-bad \
  $(if $(filter 1,$(call setting,place_spares)),check-spares check-spares-bad) \
  $(if $(call optional_setting,pin_reference),check-pins check-pins-bad check-pins-reference) \
  $(if $(SHARED_UNITS),in-step in-step-bad) $(ECO_SIGNOFF_STEPS_ALL)

.PHONY: signoff signoff-full signoff-steps release-ci-steps release-signoff-steps list-signoff-steps

# Print the steps of the releases after this build's
release-ci-steps:
	@echo $(ECO_CI_STEPS_ALL)

release-signoff-steps:
	@echo $(ECO_SIGNOFF_STEPS_ALL)

# Print all sign-off steps of the block, for the sign-off of every block
list-signoff-steps:
	@echo $(SIGNOFF_STEPS)

# Print a make variable, such as show-SIGNOFF_THREADS
show-%:
	@echo $($*)

# SIGNOFF_FLAGS=--release applies the release bars, --record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-full:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full

# The steps are listed by a make of their own, which starts once every
# release's layout and sources exist. Without BLOCK, flow/blocks.mk gives
# make signoff and make ci over every block instead.
ifeq ($(EVERY_BLOCK),)
signoff:
	@if ! $(MAKE) --no-print-directory layout; then \
	  echo "signoff: FAIL layout"; echo "0 passed, 1 failed"; exit 1; \
	fi
	@echo "signoff: PASS layout"
	@$(MAKE) --no-print-directory signoff-steps

signoff-steps:
	@passed=1; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: PASS $$step"; passed=$$((passed + 1)); \
	  else echo "signoff: FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration
# Run every step, even after a failure, and close with the count. With
# CI_COUNT set, as in the run over every block, the counts go to that file.
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: step $$step failed"; fi; \
	done; \
	$(if $(CI_COUNT),echo "$$passed $$failed" > $(CI_COUNT),echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0)
endif

clean:
	rm -rf $(BUILD)
