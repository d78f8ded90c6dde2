# Layout: floorplan to GDS, picture and floorplan check

LAYOUT_SETTINGS := flow/setup.tcl $(BUILD)/tech/layer_rc.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl
CTS_SCRIPTS := flow/cts.tcl
ROUTE_SCRIPTS := flow/route.tcl
FINAL_SCRIPTS := flow/final.tcl flow/merge_gds.py
KLAYOUT_VERSION = $(shell klayout -v 2>/dev/null)

# Run a layout script with a log
# The exit code travels through a file because the log is also shown.
define run_layout
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	{ BUILD=$(BUILD) THREADS=$(THREADS) $(1) 2>&1; echo $$? > $(BUILD)/logs/$(2).rc; } \
	  | tee $(BUILD)/logs/$(2).log
	exit $$(cat $(BUILD)/logs/$(2).rc)
endef

# Stamp each stage's inputs by content
$(STAMPS)/floorplan.md5: FORCE | $(BUILD)/1_synth.v tech
	$(call content_stamp,$(BUILD)/1_synth.v $(LAYOUT_SETTINGS) $(FLOORPLAN_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/place.md5: FORCE | $(BUILD)/2_floorplan.odb
	$(call content_stamp,$(BUILD)/2_floorplan.def $(LAYOUT_SETTINGS) $(PLACE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/cts.md5: FORCE | $(BUILD)/3_place.odb
	$(call content_stamp,$(BUILD)/3_place.def $(LAYOUT_SETTINGS) $(CTS_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/route.md5: FORCE | $(BUILD)/4_cts.odb
	$(call content_stamp,$(BUILD)/4_cts.def $(LAYOUT_SETTINGS) $(ROUTE_SCRIPTS),$(PNR_VERSION))

$(STAMPS)/final.md5: FORCE | $(BUILD)/5_route.odb
	$(call content_stamp,$(BUILD)/5_route.def $(FINAL_SCRIPTS) flow/setup.tcl,$(PNR_VERSION) $(KLAYOUT_VERSION) $(PDK_ROOT))

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.md5
	$(call run_layout,$(PNR) -exit flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_gpl.odb $(BUILD)/3_gpl.def $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v \
  $(BUILD)/reports/scan_chains.txt &: $(STAMPS)/place.md5
	$(call run_layout,$(PNR) -exit flow/place.tcl,3_place)

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(STAMPS)/cts.md5
	$(call run_layout,$(PNR) -exit flow/cts.tcl,4_cts)

$(BUILD)/5_route.odb $(BUILD)/5_route.def &: $(STAMPS)/route.md5
	$(call run_layout,$(PNR) -exit flow/route.tcl,5_route)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/final.md5
	$(call run_layout,$(PNR) -exit flow/final.tcl,6_final)

# Draw the placed or routed layout
# The picture is drawn from the DEF, since the drawing tool cannot read the
# router's database.
$(BUILD)/reports/%.png: $(BUILD)/%.def flow/picture.tcl
	$(call run_layout,QT_QPA_PLATFORM=offscreen STAGE=$* openroad -no_splash -gui -exit flow/picture.tcl,picture_$*)

.PHONY: floorplan place cts route final layout margins picture picture-final check-floorplan check-floorplan-bad

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

cts: $(BUILD)/4_cts.odb

route: $(BUILD)/5_route.odb

final: $(BUILD)/6_final.gds

layout: final

# Hold each stage's setup margin to the routed timing
margins: $(BUILD)/5_route.odb
	BUILD=$(BUILD) tclsh flow/margins.tcl

picture: $(BUILD)/reports/3_place.png

picture-final: $(BUILD)/reports/6_final.png

check-floorplan: $(BUILD)/3_place.def
	BUILD=$(BUILD) openroad -no_splash -exit flow/check_floorplan.tcl

# Show that the check fails on a flipped macro
check-floorplan-bad: $(BUILD)/3_place.def
	mkdir -p $(BUILD)/scratch
	sed -E 's/^( *- [^ ]*u_dst_ram[^ ]* sky130_sram_[^ ]* .*\) )N( .*)$$/\1FS\2/' $< > $(BUILD)/scratch/flipped_macro.def
	if CHECK_DEF=$(BUILD)/scratch/flipped_macro.def BUILD=$(BUILD) openroad -no_splash -exit flow/check_floorplan.tcl; then \
	  echo "check: the flipped macro passed"; exit 1; \
	else \
	  echo "check: the flipped macro was caught"; \
	fi
