# Stages of a functional ECO's build
# The build starts from the final database of ECO_BASE. The patched netlist
# is synthesized in this build, and the ECO script copies the changed
# registers' cones into the database.

FUNCTIONAL_ECO_SCRIPTS := flow/functional_eco.tcl
ECO_PREFIX ?= eco

$(STAMPS)/functional_eco.md5: FORCE | $(BUILD)/1_synth.v tech
	@test -f $(ECO_BASE)/6_final.odb || { echo "functional eco: no start database $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/6_final.def $(BUILD)/1_synth.v $(ECO_REGISTERS) $(LAYOUT_SETTINGS) \
	  $(FUNCTIONAL_ECO_SCRIPTS),$(PNR_VERSION) $(ECO_PREFIX))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/reports/functional_eco.txt &: $(STAMPS)/functional_eco.md5
	$(call run_layout,ECO_BASE=$(ECO_BASE) ECO_REGISTERS=$(ECO_REGISTERS) ECO_PREFIX=$(ECO_PREFIX) \
	  $(PNR) -exit flow/functional_eco.tcl,5_route)

# Take the scan chains over from the start
# The patch adds no register, so the chains stay as they were stitched.
$(BUILD)/reports/scan_chains.txt: $(ECO_BASE)/reports/scan_chains.txt
	mkdir -p $(dir $@)
	cp $< $@

check-scan check-scan-bad: $(BUILD)/reports/scan_chains.txt

$(STAMPS)/eco.md5: FORCE | $(BUILD)/5_route.odb $(BUILD)/5_route_ss.spef
	$(call content_stamp,$(BUILD)/5_route.def $(BUILD)/5_route_ss.spef $(BUILD)/5_route_ff.spef \
	  $(LAYOUT_SETTINGS) $(ECO_SCRIPTS) flow/timing_check.tcl,$(PNR_VERSION))

# Run the timing ECO only where the patched layout misses
$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(STAMPS)/eco.md5
	$(call run_layout,STAGE=5_route $(PNR) -exit flow/timing_check.tcl,timing_check_5_route)
	@if grep -q '^misses 0$$' $(BUILD)/reports/5_route_misses.txt; then \
	  echo "functional eco: nothing misses, so the patched layout is the ECO's result"; \
	  cp $(BUILD)/5_route.odb $(BUILD)/5_eco.odb && cp $(BUILD)/5_route.def $(BUILD)/5_eco.def; \
	else \
	  echo "functional eco: timing misses, running the timing ECO"; \
	  { BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) -exit $(BLOCK_DIR)/eco.tcl 2>&1; echo $$? > $(BUILD)/logs/5_eco.rc; } \
	    | tee $(BUILD)/logs/5_eco.log; \
	  exit $$(cat $(BUILD)/logs/5_eco.rc); \
	fi
