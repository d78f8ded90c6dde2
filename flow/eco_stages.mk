# Stages of an ECO's build
# The build starts from the final database of ECO_BASE. The release's kind
# gives the script that makes the routed stage.

include flow/$(ECO_KIND_$(RELEASE))_eco_stages.mk

# Take the first layout's placement reports over
# An ECO adds no register to a chain, so the chains stay as the first layout
# stitched them, and a block whose placement adds the spares keeps the
# cluster count that its placement derived. Both come from the first
# release's build, which every later release's make can reach.
$(BUILD)/reports/scan_chains.txt $(BUILD)/reports/3_place_spares.txt: $(BUILD)/reports/%: $(RELEASE_BUILD)/reports/%
	mkdir -p $(dir $@)
	cp $< $@

check-scan check-scan-bad: $(BUILD)/reports/scan_chains.txt
ifeq ($(call optional_setting,place_spares),1)
check-spares check-spares-bad: $(BUILD)/reports/3_place_spares.txt
endif

$(STAMPS)/eco.md5: FORCE | $(BUILD)/5_route.odb $(BUILD)/5_route_ss.spef
	$(call content_stamp,$(BUILD)/5_route.def $(BUILD)/5_route_ss.spef $(BUILD)/5_route_ff.spef \
	  $(LAYOUT_SETTINGS) $(ECO_SCRIPTS) flow/timing_check.tcl,$(PNR_VERSION))

# Run the timing ECO only where the changed layout misses
$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(STAMPS)/eco.md5
	$(call run_layout,STAGE=5_route $(PNR) -exit flow/timing_check.tcl,timing_check_5_route)
	@if grep -q '^misses 0$$' $(BUILD)/reports/5_route_misses.txt; then \
	  echo "eco: nothing misses, so the changed layout is the ECO's result"; \
	  cp $(BUILD)/5_route.odb $(BUILD)/5_eco.odb && cp $(BUILD)/5_route.def $(BUILD)/5_eco.def; \
	elif [ "$(ECO_KIND_$(RELEASE))" = metal ]; then \
	  echo "eco: FAIL, the metal ECO misses timing, and only other spares can mend it, since it adds no cell"; \
	  grep -m5 . $(BUILD)/reports/5_route_misses.txt; exit 1; \
	else \
	  echo "eco: timing misses, running the timing ECO"; \
	  { BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) -exit $(ECO_SCRIPT) 2>&1; echo $$? > $(BUILD)/logs/5_eco.rc; } \
	    | tee $(BUILD)/logs/5_eco.log; \
	  exit $$(cat $(BUILD)/logs/5_eco.rc); \
	fi
