# Hand-off views of the routed block

STA ?= sta
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := $(call setting,corners)
HANDOFF_MODES := $(call setting,modes)
TYPICAL_CORNER := $(call setting,typical_corner)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN)_physical.v $(DESIGN)_top.v pins.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).spef))
HANDOFF_MODELS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN)_$(mode).sdc $(HANDOFF)/readback/sdc_$(mode)_layout.txt)
MODEL_SDC := $(addprefix $(HANDOFF)/model_sdc/,$(notdir $(CONSTRAINTS)))

.PHONY: handoff handoff-bad handoff-readback-bad

# Copy the constraints without port drivers for the timing models
# A driving cell on the clock ports would be counted into every arc of a
# model, so the lines go. The copies sit side by side, because a mode
# sources the common file from its own folder.
$(MODEL_SDC) &: $(CONSTRAINTS)
	@mkdir -p $(HANDOFF)/model_sdc
	@removed=0; for sdc in $(CONSTRAINTS); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF)/model_sdc/$$(basename $$sdc); \
	  removed=$$((removed + $$(grep -c '^[[:space:]]*set_driving_cell' $$sdc))); \
	done; \
	if grep -q set_driving_cell $(MODEL_SDC); then echo "handoff: FAIL, a driving cell is left in $(HANDOFF)/model_sdc"; exit 1; fi; \
	echo "handoff: copied the constraints without $$removed set_driving_cell lines"

# Write the GDS, abstract, netlists and parasitics
$(HANDOFF_VIEWS) &: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/5_eco_$(corner).spef) \
  flow/handoff_views.tcl $(SETTINGS)
	@echo "handoff: writing the views of $(BUILD)/6_final.odb"
	$(call run_layout,$(PNR) -exit flow/handoff_views.tcl,handoff_views)

# Write each mode's constraints over the built tree
$(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/readback/sdc_%_layout.txt: $(HANDOFF_VIEWS) $(CONSTRAINTS) flow/handoff_sdc.tcl
	@echo "handoff: writing the $* constraints"
	$(call run_layout,MODE=$* $(PNR) -exit flow/handoff_sdc.tcl,handoff_sdc_$*)

# Write each corner's timing model in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(MODEL_SDC) flow/handoff_model.tcl
	@echo "handoff: writing the $* timing model"
	$(call run_layout,CORNER=$* $(PNR) -exit flow/handoff_model.tcl,handoff_model_$*)

# Compare each model with the flat block
# The abstract and the model are read by the layout tool in a top that holds
# the block alone. The report is kept after a failure, so the rule leaves a
# mark of its own on success.
$(HANDOFF)/compare_%.passed: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF_VIEWS) $(MODEL_SDC) flow/handoff_compare.tcl
	@echo "handoff: timing the flat block at $*"
	@rm -f $@
	$(call run_layout,CORNER=$* SIDE=flat $(PNR) -exit flow/handoff_compare.tcl,handoff_flat_$*)
	@echo "handoff: timing the $* model"
	$(call run_layout,CORNER=$* SIDE=model $(PNR) -exit flow/handoff_compare.tcl,handoff_compare_$*)
	touch $@

# Read the netlist, parasitics and each mode's constraints with the timer
$(HANDOFF)/readback/sdc_%.passed: $(HANDOFF)/$(DESIGN)_%.sdc $(HANDOFF)/readback/sdc_%_layout.txt $(HANDOFF_VIEWS) \
  flow/handoff_readback.tcl
	@echo "handoff: reading back the $* constraints"
	@rm -f $@
	$(call run_layout,MODE=$* $(STA) -no_splash -exit flow/handoff_readback.tcl,handoff_readback_$*)
	touch $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_MODELS) $(HANDOFF_SDC) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/compare_$(corner).passed) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/readback/sdc_$(mode).passed)
	@for view in $(filter-out %.passed,$^); do \
	  test -s $$view || { echo "handoff: FAIL, $$view is missing or empty"; exit 1; }; \
	done
	@echo "handoff: PASS, views in $(HANDOFF)"

# Show that the comparison fails on a model whose setup checks are 50 ps short
handoff-bad: $(HANDOFF)/compare_$(TYPICAL_CORNER).passed
	mkdir -p $(HANDOFF)/scratch
	awk -f tests/cases/short_setup.awk $(HANDOFF)/$(DESIGN)_$(TYPICAL_CORNER).lib > $(HANDOFF)/scratch/$(DESIGN)_$(TYPICAL_CORNER)_short_setup.lib
	@if cmp -s $(HANDOFF)/$(DESIGN)_$(TYPICAL_CORNER).lib $(HANDOFF)/scratch/$(DESIGN)_$(TYPICAL_CORNER)_short_setup.lib; then echo "check: no setup check found"; exit 1; fi
	@if BUILD=$(BUILD) THREADS=$(THREADS) CORNER=$(TYPICAL_CORNER) SIDE=model MODEL_LIB=$(HANDOFF)/scratch/$(DESIGN)_$(TYPICAL_CORNER)_short_setup.lib \
	    COMPARE_REPORT=$(HANDOFF)/scratch/compare_$(TYPICAL_CORNER)_short_setup.rpt $(PNR) -exit flow/handoff_compare.tcl \
	    > $(BUILD)/logs/handoff_bad.log 2>&1; then \
	  grep "^handoff:" $(BUILD)/logs/handoff_bad.log; echo "check: the short setup checks passed"; exit 1; \
	fi
	@grep "^handoff:" $(BUILD)/logs/handoff_bad.log
	@grep -q "over tolerance" $(HANDOFF)/scratch/compare_$(TYPICAL_CORNER)_short_setup.rpt \
	  && ! grep -E " (hold|late|early) .*over tolerance" $(HANDOFF)/scratch/compare_$(TYPICAL_CORNER)_short_setup.rpt \
	  || { echo "check: the check failed, but not on the setup checks alone"; exit 1; }
	@echo "check: the short setup checks were caught"

# Show that the read-back fails on parasitics of the wrong corner
# The slow corner's SPEF is swapped for the fast one's in a copy of the views.
handoff-readback-bad: $(HANDOFF)/readback/sdc_func.passed
	rm -rf $(HANDOFF)/scratch/readback && mkdir -p $(HANDOFF)/scratch/readback/readback
	cp $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/scratch/readback/
	cp $(HANDOFF)/readback/sdc_func_layout.txt $(HANDOFF)/scratch/readback/readback/
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF)/$(DESIGN)_$$corner.spef $(HANDOFF)/scratch/readback/; done
	cp $(HANDOFF)/$(DESIGN)_$(call setting,fast_corner).spef $(HANDOFF)/scratch/readback/$(DESIGN)_$(call setting,slow_corner).spef
	@if BUILD=$(BUILD) MODE=func READBACK_DIR=$(HANDOFF)/scratch/readback $(STA) -no_splash -exit flow/handoff_readback.tcl \
	    > $(BUILD)/logs/handoff_readback_bad.log 2>&1; then \
	  grep "^handoff:" $(BUILD)/logs/handoff_readback_bad.log; echo "check: the swapped parasitics passed"; exit 1; \
	fi
	@grep "over tolerance" $(BUILD)/logs/handoff_readback_bad.log
	@grep -q "over tolerance" $(BUILD)/logs/handoff_readback_bad.log || { echo "check: the read-back failed, but on no figure"; exit 1; }
	@echo "check: the swapped parasitics were caught"
