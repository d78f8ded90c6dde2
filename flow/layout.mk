# Layout: floorplan, placement, picture and floorplan check

LAYOUT_SETTINGS := flow/setup.tcl $(BUILD)/tech/layer_rc.tcl $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/place.tcl flow/scan_stitch.tcl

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

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(STAMPS)/floorplan.md5
	$(call run_layout,$(PNR) -exit flow/floorplan.tcl,2_floorplan)

$(BUILD)/3_gpl.odb $(BUILD)/3_gpl.def $(BUILD)/3_place.odb $(BUILD)/3_place.def $(BUILD)/3_place.v \
  $(BUILD)/reports/scan_chains.txt &: $(STAMPS)/place.md5
	$(call run_layout,$(PNR) -exit flow/place.tcl,3_place)

# Draw the placed layout
# The picture is drawn from the DEF, since the drawing tool cannot read the
# router's database.
$(BUILD)/reports/3_place.png: $(BUILD)/3_place.def flow/picture.tcl
	$(call run_layout,QT_QPA_PLATFORM=offscreen STAGE=3_place openroad -no_splash -gui -exit flow/picture.tcl,picture)

.PHONY: floorplan place picture check-floorplan check-floorplan-bad

floorplan: $(BUILD)/2_floorplan.odb

place: $(BUILD)/3_place.odb

picture: $(BUILD)/reports/3_place.png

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
