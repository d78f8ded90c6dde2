# Layout: floorplan to GDS, picture and floorplan check

# The block brings its floorplan, pins and grid. The clock tree stage and
# the timing ECO are the block's own where its folder holds them, and the
# library's otherwise. The library's timing ECO takes the decaps out and puts
# them back. The placement stage sources the spare procedures only where the
# block's settings ask for spares in its first layout.
LAYOUT_SETTINGS := $(SETTINGS) $(BUILD)/tech/layer_rc.tcl $(CONSTRAINTS)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl $(addprefix $(BLOCK_DIR)/,floorplan.tcl pins.tcl pdn.tcl)
PLACE_SCRIPTS := $(strip flow/place.tcl flow/scan_stitch.tcl flow/scan_order.tcl $(if $(filter 1,$(call setting,place_spares)),flow/spares.tcl))
CTS_SCRIPTS := $(firstword $(wildcard $(BLOCK_DIR)/cts.tcl) flow/cts.tcl)
ROUTE_SCRIPTS := flow/route.tcl
ECO_SCRIPT := $(firstword $(wildcard $(BLOCK_DIR)/eco.tcl) flow/eco.tcl)
ECO_SCRIPTS := $(strip $(ECO_SCRIPT) $(if $(or $(filter flow/%,$(ECO_SCRIPT)),$(filter 1,$(call setting,decap_fill))),flow/spares.tcl))
FINAL_SCRIPTS := flow/final.tcl flow/merge_gds.py
KLAYOUT_VERSION = $(shell klayout -v 2>/dev/null)
OPENROAD_VERSION = $(shell openroad -version 2>/dev/null)

# Run a layout script with a log
# The exit code travels through a file because the log is also shown.
define run_layout
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	{ BUILD=$(BUILD) THREADS=$(THREADS) $(1) 2>&1; echo $$? > $(BUILD)/logs/$(2).rc; } \
	  | tee $(BUILD)/logs/$(2).log
	exit $$(cat $(BUILD)/logs/$(2).rc)
endef

# Stamp each stage's inputs by content
# An ECO's build starts from another build's final database, so its routed
# stage comes from the ECO script in place of the layout stages.
ifndef ECO_BASE
$(STAMPS)/floorplan.md5: FORCE | $(BUILD)/1_synth.v tech
	$(call content_stamp,$(BUILD)/1_synth.v $(LAYOUT_SETTINGS) $(FLOORPLAN_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/place.md5: FORCE | $(BUILD)/2_floorplan.odb
	$(call content_stamp,$(BUILD)/2_floorplan.def $(LAYOUT_SETTINGS) $(PLACE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/cts.md5: FORCE | $(BUILD)/3_place.odb
	$(call content_stamp,$(BUILD)/3_place.def $(LAYOUT_SETTINGS) $(CTS_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/route.md5: FORCE | $(BUILD)/4_cts.odb
	$(call content_stamp,$(BUILD)/4_cts.def $(LAYOUT_SETTINGS) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/eco.md5: FORCE | $(BUILD)/5_route.odb $(BUILD)/5_route_ss.spef
	$(call content_stamp,$(BUILD)/5_route.def $(BUILD)/5_route_ss.spef $(BUILD)/5_route_ff.spef \
	  $(LAYOUT_SETTINGS) $(ECO_SCRIPTS),$(PNR_VERSION))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.md5
	$(call run_layout,$(PNR) -exit flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_gpl.odb $(BUILD)/3_gpl.def $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v \
  $(BUILD)/reports/scan_chains.txt &: $(STAMPS)/place.md5
	$(call run_layout,$(PNR) -exit flow/place.tcl,3_place)

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(STAMPS)/cts.md5
	$(call run_layout,$(PNR) -exit $(CTS_SCRIPTS),4_cts)

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route.md5
	$(call run_layout,$(PNR) -exit flow/route.tcl,5_route)

$(BUILD)/5_eco.odb $(BUILD)/5_eco.def &: $(STAMPS)/eco.md5
	$(call run_layout,$(PNR) -exit $(ECO_SCRIPT),5_eco)

else
include flow/eco_stages.mk
endif

$(STAMPS)/final.md5: FORCE | $(BUILD)/5_eco.odb $(BUILD)/5_eco_ss.spef
	$(call content_stamp,$(BUILD)/5_eco.def $(BUILD)/5_eco_ss.spef $(BUILD)/5_eco_ff.spef \
	  $(LAYOUT_SETTINGS) $(FINAL_SCRIPTS),$(PNR_VERSION) $(KLAYOUT_VERSION) $(PDK_ROOT))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final.md5
	$(call run_layout,$(PNR) -exit flow/final.tcl,6_final)

# Extract a routed stage at every corner
# The open tool that sign-off extracts with reads the stage's DEF.
define extraction
$(STAMPS)/extract_$(1).md5: FORCE | $(BUILD)/$(1).def
	$$(call content_stamp,$(BUILD)/$(1).def $(SETTINGS) flow/extract.tcl $(BUILD)/tech/cut_resistance.tcl,$$(OPENROAD_VERSION))

$(BUILD)/$(1)_ss.spef $(BUILD)/$(1)_tt.spef $(BUILD)/$(1)_ff.spef &: $(STAMPS)/extract_$(1).md5
	$$(call run_layout,STAGE=$(1) openroad -no_splash -exit flow/extract.tcl,extract_$(1))
endef

$(eval $(call extraction,5_route))
$(eval $(call extraction,5_eco))

# Draw the placed or routed layout
# The picture is drawn from the DEF, since the drawing tool cannot read the
# router's database.
$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.tcl
	$(call run_layout,QT_QPA_PLATFORM=offscreen STAGE=$* openroad -no_splash -gui -exit flow/picture.tcl,picture_$*)

# Draw the route stage's global route congestion
# The drawing tool routes the clock tree stage again to get the gcell usage.
$(BUILD)/reports/5_route_congestion.png: $(BUILD)/4_cts.def $(SETTINGS) flow/picture_congestion.tcl
	$(call run_layout,QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture_congestion.tcl,picture_congestion)

.PHONY: floorplan place cts route eco final layout margins margins-bad picture picture-final picture-congestion check-floorplan check-floorplan-bad \
  fit-rc check-rc check-rc-bad check-clocks check-clocks-bad check-spares check-spares-bad check-metal

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_route.odb

eco: $(BUILD)/5_eco.odb

final: $(BUILD)/6_final.gds

layout: final

# Hold each stage's setup margin to sign-off's timing
# Sign-off's whole run must have written its slacks first.
margins: $(BUILD)/6_final.odb
	BUILD=$(BUILD) tclsh flow/margins.tcl

# Show that the margins check fails when the clock tree stage was 1 ns too hopeful
margins-bad: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/scratch/margins
	cp $(addprefix $(BUILD)/reports/,synth_endpoints.txt 3_place_endpoints.txt 6_final_setup_endpoints.txt) \
	  $(BUILD)/scratch/margins/
	awk -f tests/cases/hopeful_stage.awk $(BUILD)/reports/4_cts_endpoints.txt > $(BUILD)/scratch/margins/4_cts_endpoints.txt
	@if MARGINS_DIR=$(BUILD)/scratch/margins BUILD=$(BUILD) tclsh flow/margins.tcl > $(BUILD)/logs/margins_bad.log 2>&1; then \
	  cat $(BUILD)/logs/margins_bad.log; echo "check: the hopeful clock tree stage passed"; exit 1; \
	fi
	@cat $(BUILD)/logs/margins_bad.log
	@grep -q "^margins: FAIL cts" $(BUILD)/logs/margins_bad.log \
	  || { echo "check: the check failed, but not on the clock tree stage"; exit 1; }
	@echo "check: the hopeful clock tree stage was caught"

# Fit the layer RC to the routed extraction
# The fit is written into the flow, where the technology set-up takes it up.
RC_RUN ?= the routed run of commit $(shell git describe --always --dirty 2>/dev/null)

fit-rc: $(BUILD)/6_final.odb
	$(call run_layout,RC_RUN="$(RC_RUN)" $(PNR) -exit flow/fit_rc.tcl,fit_rc)

# Hold the layer values in use to a fresh fit
check-rc: $(BUILD)/6_final.odb
	$(call run_layout,$(PNR) -exit flow/check_rc.tcl,check_rc)

# Show that the check fails on one layer's capacitance 10% high
BAD_RC_LAYER := $(call setting,bad_rc_layer)

check-rc-bad: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/scratch $(BUILD)/logs
	awk -v layer=$(BAD_RC_LAYER) -f tests/cases/high_capacitance.awk $(BUILD)/tech/layer_rc.tcl > $(BUILD)/scratch/layer_rc_high.tcl
	@if cmp -s $(BUILD)/tech/layer_rc.tcl $(BUILD)/scratch/layer_rc_high.tcl; then echo "check: no layer $(BAD_RC_LAYER) found"; exit 1; fi
	@if RC_USED=$(BUILD)/scratch/layer_rc_high.tcl BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) -exit flow/check_rc.tcl \
	    > $(BUILD)/logs/check_rc_bad.log 2>&1; then \
	  grep "^rc:" $(BUILD)/logs/check_rc_bad.log; echo "check: the high $(BAD_RC_LAYER) capacitance passed"; exit 1; \
	fi
	@grep "^rc:" $(BUILD)/logs/check_rc_bad.log
	@grep -q "^rc: $(BAD_RC_LAYER) .*capacitance.* off$$" $(BUILD)/logs/check_rc_bad.log \
	  || { echo "check: the check failed, but not on $(BAD_RC_LAYER)"; exit 1; }
	@echo "check: the high $(BAD_RC_LAYER) capacitance was caught"

# Hold utilisation, skew and insertion delay of the routed layout
check-clocks: $(BUILD)/6_final.odb
	$(call run_layout,$(PNR) -exit flow/check_clocks.tcl,check_clocks)

# Show that the check fails with the large buffers of one clock's tree
# swapped for the smallest
BAD_CLOCK := $(call setting,bad_clock)

check-clocks-bad: $(BUILD)/6_final.odb
	mkdir -p $(BUILD)/scratch $(BUILD)/logs
	awk -v clock=$(BAD_CLOCK) -v strong="$(call setting,strong_clock_buffers)" -v weak=$(call setting,weak_clock_buffer) \
	  -f tests/cases/weak_clock_buffers.awk $(BUILD)/6_final.def > $(BUILD)/scratch/weak_clock_buffers.def
	@if cmp -s $(BUILD)/6_final.def $(BUILD)/scratch/weak_clock_buffers.def; then echo "check: no large clock buffer found"; exit 1; fi
	@if CLOCKS_DEF=$(BUILD)/scratch/weak_clock_buffers.def BUILD=$(BUILD) THREADS=$(THREADS) $(PNR) -exit flow/check_clocks.tcl \
	    > $(BUILD)/logs/check_clocks_bad.log 2>&1; then \
	  grep "^clocks:" $(BUILD)/logs/check_clocks_bad.log; echo "check: the weak clock buffers passed"; exit 1; \
	fi
	@grep "^clocks:" $(BUILD)/logs/check_clocks_bad.log
	@grep -q "^clocks: FAIL $(BAD_CLOCK)" $(BUILD)/logs/check_clocks_bad.log \
	  || { echo "check: the check failed, but not on $(BAD_CLOCK)"; exit 1; }
	@echo "check: the weak clock buffers were caught"

picture: $(BUILD)/reports/3_place.png

picture-final: $(BUILD)/reports/6_final.png

picture-congestion: $(BUILD)/reports/5_route_congestion.png

# Check the floorplan of the placed layout
# An ECO's build has no placed stage, so its final layout is checked, with
# utilisation held to the routed window.
FLOORPLAN_STAGE := $(if $(ECO_BASE),6_final,3_place)

check-floorplan: $(BUILD)/$(FLOORPLAN_STAGE).def
	BUILD=$(BUILD) CHECK_STAGE=$(FLOORPLAN_STAGE) openroad -no_splash -exit flow/check_floorplan.tcl

# Show that the check fails on a flipped macro
BAD_MACRO := $(call setting,bad_macro)

check-floorplan-bad: $(BUILD)/$(FLOORPLAN_STAGE).def
	mkdir -p $(BUILD)/scratch
	awk -v instance=$(BAD_MACRO) -f tests/cases/flip_macro.awk $< > $(BUILD)/scratch/flipped_macro.def
	@if cmp -s $< $(BUILD)/scratch/flipped_macro.def; then echo "check: no macro $(BAD_MACRO) found"; exit 1; fi
	if CHECK_DEF=$(BUILD)/scratch/flipped_macro.def CHECK_STAGE=$(FLOORPLAN_STAGE) BUILD=$(BUILD) \
	    openroad -no_splash -exit flow/check_floorplan.tcl; then \
	  echo "check: the flipped macro passed"; exit 1; \
	else \
	  echo "check: the flipped macro was caught"; \
	fi

# Time the paths through the spares that a metal ECO used
check-metal: $(BUILD)/6_final.odb $(BUILD)/5_eco_ss.spef
	$(call run_layout,$(PNR) -exit flow/check_metal.tcl,check_metal)

# Hold the spare clusters to their count, distance bound and ties
check-spares: $(BUILD)/6_final.def
	$(call run_layout,openroad -no_splash -exit flow/check_spares.tcl,check_spares)

# Show that the check fails on a layout without one region's spares
# The region is given from the core's lower left corner, which lies in the
# middle of the die's margin.
BAD_SPARE_REGION := $(call setting,bad_spare_region)
CORE_SIZE := $(call setting,core_width core_height)

check-spares-bad: $(BUILD)/6_final.def
	mkdir -p $(BUILD)/scratch $(BUILD)/logs
	@core=$$(awk -v size="$(CORE_SIZE)" '$$1 == "UNITS" { dbu = $$4 } \
	    $$1 == "DIEAREA" { split(size, core, " "); print ($$7 / dbu - core[1]) / 2, ($$8 / dbu - core[2]) / 2; exit }' $<); \
	awk -v region="$(BAD_SPARE_REGION)" -v core="$$core" -f tests/cases/drop_spare_region.awk $< \
	  > $(BUILD)/scratch/spares_dropped.def
	@if SPARES_DEF=$(BUILD)/scratch/spares_dropped.def BUILD=$(BUILD) openroad -no_splash -exit flow/check_spares.tcl \
	    > $(BUILD)/logs/check_spares_bad.log 2>&1; then \
	  grep "^spares:" $(BUILD)/logs/check_spares_bad.log; echo "check: the layout without spares passed"; exit 1; \
	fi
	@grep "^spares:" $(BUILD)/logs/check_spares_bad.log | grep -v " of " 
	@grep -q "^spares: FAIL .*over the bound" $(BUILD)/logs/check_spares_bad.log \
	  || { echo "check: the check failed, but not on the distance bound"; exit 1; }
	@echo "check: the layout without the spares of $(BAD_SPARE_REGION) was caught"

# Tabulate the worst setup slack by group of registers
# The block's setting slack_groups names the groups, as a table of the
# specification does.
.PHONY: groups

groups: $(BUILD)/reports/3_place_groups.txt $(BUILD)/reports/6_final_setup_groups.txt

$(BUILD)/reports/%_groups.txt: $(BUILD)/reports/%_endpoints.txt flow/group_slack.tcl $(SETTINGS)
	BUILD=$(BUILD) tclsh flow/group_slack.tcl $< $@

# Report the worst placed path to each endpoint pin or output port of PATHS_TO
# Patterns take *, as in PATHS_TO='u_input.in_ready*/D'.
.PHONY: paths

paths: $(BUILD)/3_place.odb
	$(call run_layout,PATHS_TO='$(PATHS_TO)' $(PNR) -exit flow/report_paths.tcl,report_paths)
