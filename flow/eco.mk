# Releases built as ECOs on the release before
# The next release is built in a folder of its own beside the first
# release's, from this build's final database. A functional ECO applies the
# patches in eco/RELEASE to a copy of this build's sources. A spare ECO takes
# the sources over unchanged and adds spare cells and decap fill. A metal ECO
# applies its patches and maps the changed logic onto the spare cells in
# metal and vias alone. The next release's make runs with its release named, so that the release after it
# is built on it in turn.

ECO_KIND := $(ECO_KIND_$(ECO_RELEASE))
ifeq ($(filter functional spare metal,$(ECO_KIND)),)
$(error release $(ECO_RELEASE) names no ECO kind, functional, spare or metal, in ECO_KIND_$(ECO_RELEASE))
endif
ECO_BUILD := $(RELEASE_BUILD)-$(ECO_RELEASE)
ECO_SOURCES := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard $(ECO_DIR)/$(ECO_RELEASE)/*.patch))
ECO_CONFIG = $(basename $(SIGNOFF_CONFIG))-$(ECO_RELEASE).toml
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RELEASE=$(ECO_RELEASE) RELEASE_BUILD=$(RELEASE_BUILD) \
  DESIGN_JSON=$(ECO_SOURCES)/design.json ECO_BASE=$(BUILD) \
  ECO_REGISTERS=$(ECO_DIR)/$(ECO_RELEASE)/registers.txt ECO_DIRECTIONS=$(ECO_DIR)/$(ECO_RELEASE)/metal.txt \
  ECO_PREFIX=eco_$(subst .,_,$(ECO_RELEASE))
BENCH_FILES := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("bench", {}).get("files", [])))' $(DESIGN_JSON)))
BENCH_TOP := $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("bench", {}).get("top", ""))' $(DESIGN_JSON)))

# Find the folders of this build's sources
# The paths in a design file count from the repository's root, wherever the
# file lies, so the first release's sources lie under the root and a later
# release's under its own copy. The folders that hold the RTL and the bench
# (such as rtl, units and tb) are copied whole.
SOURCE_DIR := $(if $(ECO_BASE),$(patsubst %/,%,$(dir $(DESIGN_JSON))),.)
SOURCE_PREFIX := $(if $(filter .,$(SOURCE_DIR)),,$(SOURCE_DIR)/)
SOURCE_FOLDERS := $(sort $(foreach file,$(filter-out /%,$(patsubst $(SOURCE_PREFIX)%,%,$(RTL_FILES) $(BENCH_FILES))), \
  $(firstword $(subst /, ,$(file)))))
space := $(subst ,, )
MACRO_MODELS := $(call setting,macro_models)
SRAM_MODELS := $(addprefix $(ECO_BUILD)/sim/,$(notdir $(MACRO_MODELS)))
BENCH_MODELS := $(filter-out $(MACRO_MODELS),$(SIM_MODELS)) $(SRAM_MODELS)

.PHONY: eco-picture eco-sources eco-layout eco-registers-bad eco-metal-bad eco-check-metal eco-equivalence \
  eco-handoff eco-handoff-bad eco-abstract signoff-eco-function signoff-eco-full

# Copy the sources and apply the patches
$(ECO_BUILD)/stamps/sources.md5: FORCE
	@mkdir -p $(dir $@)
	@{ md5sum $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) $(wildcard $(ECO_DIR)/$(ECO_RELEASE)/registers.txt); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: sources of $(ECO_RELEASE) changed"; fi

$(ECO_SOURCES)/design.json: $(ECO_BUILD)/stamps/sources.md5
ifneq ($(ECO_KIND),spare)
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_DIR)/$(ECO_RELEASE)"; exit 1; }
else
	@test -z "$(ECO_PATCHES)" || { echo "eco: a spare ECO takes no patch, but $(ECO_DIR)/$(ECO_RELEASE) holds $(ECO_PATCHES)"; exit 1; }
endif
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r $(addprefix $(SOURCE_DIR)/,$(SOURCE_FOLDERS)) $(DESIGN_JSON) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch --forward -s -d $(ECO_SOURCES) -p1 < $$patch || exit 1; \
	done
	sed -i -E 's#"$(SOURCE_PREFIX)($(subst $(space),|,$(SOURCE_FOLDERS)))/#"$(ECO_SOURCES)/\1/#' $(ECO_SOURCES)/design.json
	@echo "eco: sources of $(ECO_RELEASE) in $(ECO_SOURCES), $(words $(ECO_PATCHES)) patches applied"

eco-sources: $(ECO_SOURCES)/design.json

# Build the next release's layout from this build's final database
# Its make builds the releases after it too.
eco-layout: $(BUILD)/6_final.odb eco-sources
	$(ECO_MAKE) synth layout

layout: eco-layout

# Run a step of the releases after the next in the next release's make
next-%: eco-sources
	$(ECO_MAKE) $*

ifeq ($(ECO_KIND),functional)
# Show that the stage fails on a register mapped to another kind of flip-flop
# The stage runs on a changed copy of the patched netlist in a scratch folder
# that borrows the ECO build's technology files, so the ECO's own results are
# left alone.
REGISTERS_BAD := $(ECO_BUILD)/scratch/registers_bad

eco-registers-bad: eco-layout
	rm -rf $(REGISTERS_BAD)
	mkdir -p $(REGISTERS_BAD)
	ln -s $(abspath $(ECO_BUILD)/tech) $(REGISTERS_BAD)/tech
	@register=$$(awk '!/^#/ && NF { print $$1; exit }' $(ECO_DIR)/$(ECO_RELEASE)/registers.txt); \
	awk -v register="$$register" -f tests/cases/other_flop_kind.awk $(ECO_BUILD)/1_synth.v \
	  > $(REGISTERS_BAD)/1_synth.v 2> $(REGISTERS_BAD)/change.txt || { cat $(REGISTERS_BAD)/change.txt; exit 1; }
	@cat $(REGISTERS_BAD)/change.txt
	@if BUILD=$(REGISTERS_BAD) ECO_BASE=$(BUILD) ECO_REGISTERS=$(ECO_DIR)/$(ECO_RELEASE)/registers.txt \
	    ECO_PREFIX=eco_$(subst .,_,$(ECO_RELEASE)) ECO_NETLIST=$(REGISTERS_BAD)/1_synth.v \
	    $(PNR) -exit flow/functional_eco.tcl > $(REGISTERS_BAD)/functional_eco.log 2>&1; then \
	  grep "functional eco:" $(REGISTERS_BAD)/functional_eco.log; echo "check: the other kind of flip-flop passed"; exit 1; \
	fi
	@grep "functional eco:" $(REGISTERS_BAD)/functional_eco.log | tail -4
	@bit=$$(sed 's/^other flop: \(.*\) becomes a .*/\1/' $(REGISTERS_BAD)/change.txt); \
	failure=$$(grep -F "functional eco: register $$bit is a" $(REGISTERS_BAD)/functional_eco.log) \
	  || { echo "check: the stage failed, but not on $$bit"; exit 1; }; \
	for pin in $$(sed 's/.* differs in //' $(REGISTERS_BAD)/change.txt); do \
	  echo "$$failure" | grep -qw -- "$$pin" || { echo "check: the stage failed, but not on pin $$pin"; exit 1; }; \
	done
	@echo "check: the other kind of flip-flop was caught"
endif

ifeq ($(ECO_KIND),metal)
# Show that the stage stops on a cone that needs more spares than the design holds
# The block's make settings name the shortage patch and the spare kind that
# it runs out of. The patch goes on top of the release's patches in a
# scratch copy, and the stage runs on the copy's netlist in a scratch folder
# that borrows the ECO build's technology files.
SHORTAGE := $(ECO_BUILD)/scratch/shortage
SHORTAGE_PATCH := $(METAL_SHORTAGE_PATCH)
SHORTAGE_KIND := $(METAL_SHORTAGE_KIND)
SHORTAGE_RTL = $(patsubst $(ECO_SOURCES)/%,$(SHORTAGE)/%,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCES)/design.json))

eco-metal-bad: eco-layout
	@test -n "$(SHORTAGE_PATCH)" -a -n "$(SHORTAGE_KIND)" \
	  || { echo "check: the block's make settings name no METAL_SHORTAGE_PATCH and METAL_SHORTAGE_KIND"; exit 1; }
	rm -rf $(SHORTAGE)
	mkdir -p $(SHORTAGE)
	ln -s $(abspath $(ECO_BUILD)/tech) $(SHORTAGE)/tech
	cp -r $(addprefix $(ECO_SOURCES)/,$(SOURCE_FOLDERS)) $(SHORTAGE)/
	patch --no-backup-if-mismatch --forward -s -d $(SHORTAGE) -p1 < $(SHORTAGE_PATCH)
	$(call spare_synthesize,$(SHORTAGE_RTL),$(SHORTAGE)/1_spare_synth.v,$(SHORTAGE)/spare_synth.log)
	@if BUILD=$(SHORTAGE) ECO_BASE=$(BUILD) METAL_NETLIST=$(SHORTAGE)/1_spare_synth.v ECO_PREFIX=eco_$(subst .,_,$(ECO_RELEASE)) \
	    $(PNR) -exit flow/metal_eco.tcl > $(SHORTAGE)/metal_eco.log 2>&1; then \
	  grep "metal eco:" $(SHORTAGE)/metal_eco.log | tail -4; echo "check: the cone beyond the spares passed"; exit 1; \
	fi
	@grep "metal eco:" $(SHORTAGE)/metal_eco.log | tail -3
	@grep -q "metal eco: the cones need [0-9]* spares of kind $(SHORTAGE_KIND), and the design holds" $(SHORTAGE)/metal_eco.log \
	  || { echo "check: the stage failed, but not on the $(SHORTAGE_KIND) spares"; exit 1; }
	@echo "check: the cone beyond the $(SHORTAGE_KIND) spares was caught"

# Report the timing of the paths through the used spares
eco-check-metal: eco-layout
	$(ECO_MAKE) check-metal
endif

# Sign-off of the ECO
signoff-eco-function: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(BUILD) --only lock,design,bench \
	  --out $(ECO_BUILD)/signoff/function

signoff-eco-full: eco-layout
	$(SIGNOFF) run $(ECO_CONFIG) -D build=$(ECO_BUILD) -D base=$(BUILD) $(SIGNOFF_FLAGS) --out $(ECO_BUILD)/signoff/full

# Own checks on the ECO's build
eco-check-%: eco-layout
	$(ECO_MAKE) check-$*

eco-handoff: eco-layout
	$(ECO_MAKE) handoff

eco-handoff-bad: eco-layout
	$(ECO_MAKE) handoff-bad

# Show that the ECO leaves the abstract as it was
# Spare cells and decaps lie under the abstract's obstructions, so the two
# abstracts must match byte for byte.
# A metal ECO's database is read back from DEF, which orders its ports as
# the DEF does, so the two abstracts are also compared with the PIN blocks in
# name order.
eco-abstract: eco-handoff handoff
	@if cmp -s $(HANDOFF)/$(DESIGN).lef $(ECO_BUILD)/handoff/$(DESIGN).lef; then \
	  echo "eco: the abstract of $(ECO_RELEASE) equals this build's byte for byte, $$(wc -l < $(HANDOFF)/$(DESIGN).lef) lines"; \
	else \
	  mkdir -p $(ECO_BUILD)/scratch; \
	  tclsh flow/lef_pins_in_order.tcl $(HANDOFF)/$(DESIGN).lef $(ECO_BUILD)/scratch/start_pins_in_order.lef || exit 1; \
	  tclsh flow/lef_pins_in_order.tcl $(ECO_BUILD)/handoff/$(DESIGN).lef $(ECO_BUILD)/scratch/pins_in_order.lef || exit 1; \
	  cmp $(ECO_BUILD)/scratch/start_pins_in_order.lef $(ECO_BUILD)/scratch/pins_in_order.lef \
	    || { echo "eco: FAIL, the abstract of $(ECO_RELEASE) differs from this build's"; exit 1; }; \
	  echo "eco: the abstract of $(ECO_RELEASE) equals this build's with the pins in name order, $$(wc -l < $(HANDOFF)/$(DESIGN).lef) lines"; \
	fi

# Copy the kit's SRAM models without their access messages
# The models print every read and write, which would fill the long runs'
# logs, so the run-time copies set VERBOSE to 0.
$(ECO_BUILD)/sim/%.v: $(sort $(dir $(MACRO_MODELS)))%.v
	@mkdir -p $(dir $@)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	@grep -q 'parameter VERBOSE = 0 ;' $@ || { echo "eco: the SRAM model $< has no VERBOSE parameter"; rm $@; exit 1; }

# Tests of the release
# The release's own make include names its new tests as ECO_TEST_STEPS.
ECO_TEST_STEPS :=
include $(wildcard $(ECO_DIR)/$(ECO_RELEASE)/tests.mk)

# Steps of the ECO in continuous integration and in the whole sign-off
# The stage margins are left out, since the ECO has no placement or clock
# tree stage of its own.
ECO_CI_STEPS := signoff-eco-function $(ECO_TEST_STEPS)
ECO_CHECK_STEPS := eco-check-scan eco-check-scan-bad eco-check-xprop eco-check-xprop-bad \
  eco-check-rc eco-check-rc-bad eco-check-clocks eco-check-clocks-bad
ifeq ($(ECO_KIND),functional)
ECO_SIGNOFF_STEPS := eco-layout eco-registers-bad eco-equivalence signoff-eco-full $(ECO_CHECK_STEPS) \
  eco-handoff eco-handoff-bad $(ECO_TEST_STEPS)
else ifeq ($(ECO_KIND),metal)
ECO_SIGNOFF_STEPS := eco-layout eco-metal-bad eco-equivalence signoff-eco-full eco-check-floorplan eco-check-floorplan-bad \
  $(ECO_CHECK_STEPS) eco-check-spares eco-check-spares-bad eco-check-metal eco-handoff eco-handoff-bad eco-abstract \
  $(ECO_TEST_STEPS)
else
ECO_SIGNOFF_STEPS := eco-layout eco-equivalence signoff-eco-full eco-check-floorplan eco-check-floorplan-bad \
  $(ECO_CHECK_STEPS) eco-check-spares eco-check-spares-bad eco-handoff eco-handoff-bad eco-abstract $(ECO_TEST_STEPS)
endif

# Add the steps of the releases after the next
# The next release's make names them, once its sources exist.
ECO_CI_STEPS_ALL = $(ECO_CI_STEPS) $(addprefix next-,$(shell $(ECO_MAKE) -s release-ci-steps))
ECO_SIGNOFF_STEPS_ALL = $(ECO_SIGNOFF_STEPS) $(addprefix next-,$(shell $(ECO_MAKE) -s release-signoff-steps))

# Prove the ECO's final netlist equal to the patched RTL
eco-equivalence: eco-layout
	$(ECO_MAKE) equivalence EQUIV_NETLIST=$(ECO_BUILD)/6_final.v

# The hand-off covers every release
# The ECO's views come first, as an order-only prerequisite, since the
# hand-off's recipe checks each of its prerequisites as a view file.
handoff: | eco-handoff

# Draw the ECO's new cells in the routed layout
ifeq ($(ECO_KIND),functional)
$(ECO_BUILD)/reports/6_final_eco.png: flow/picture_eco.tcl | eco-layout
	BUILD=$(ECO_BUILD) ECO_PREFIX=eco_$(subst .,_,$(ECO_RELEASE)) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui -exit flow/picture_eco.tcl

eco-picture: $(ECO_BUILD)/reports/6_final_eco.png
else ifeq ($(ECO_KIND),metal)
$(ECO_BUILD)/reports/6_final_metal.png: flow/picture_metal.tcl | eco-layout
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture_metal.tcl

eco-picture: $(ECO_BUILD)/reports/6_final_metal.png
else
$(ECO_BUILD)/reports/6_final_spares.png: flow/picture_spares.tcl | eco-layout
	BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture_spares.tcl

eco-picture: $(ECO_BUILD)/reports/6_final_spares.png
endif
