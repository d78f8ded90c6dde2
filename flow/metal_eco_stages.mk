# Routed stage of a metal ECO
# The patched RTL is synthesized onto the spare kinds, the ECO script maps
# the changed cones onto free spares in the start's database, the changed
# nets are routed below the held masks, and the routed layout becomes this
# build's routed stage.

METAL_ECO_SCRIPTS := flow/metal_eco.tcl flow/netlist.tcl
METAL_ROUTE_SCRIPTS := flow/metal_route.tcl
METAL_FINISH_SCRIPTS := flow/metal_finish.tcl
ECO_PREFIX ?= eco
ECO_DIRECTIONS ?=
XPROP_NETLISTS := $(BUILD)/1_synth.v $(BUILD)/6_final.v

$(STAMPS)/metal_eco.md5: FORCE | $(BUILD)/1_spare_synth.v tech
	@test -f $(ECO_BASE)/6_final.odb || { echo "metal eco: no start database $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/6_final.def $(ECO_BASE)/6_final.v $(wildcard $(ECO_BASE)/reports/metal_eco.txt) \
	  $(wildcard $(ECO_DIRECTIONS)) $(BUILD)/1_spare_synth.v $(LAYOUT_SETTINGS) $(METAL_ECO_SCRIPTS),$(PNR_VERSION) $(ECO_PREFIX))

$(BUILD)/metal_edit.def $(BUILD)/reports/metal_changes.txt $(BUILD)/reports/metal_eco.txt &: $(STAMPS)/metal_eco.md5
	$(call run_layout,ECO_BASE=$(ECO_BASE) METAL_NETLIST=$(BUILD)/1_spare_synth.v ECO_PREFIX=$(ECO_PREFIX) \
	  METAL_DIRECTIONS=$(wildcard $(ECO_DIRECTIONS)) \
	  $(PNR) -exit flow/metal_eco.tcl,metal_eco)

$(STAMPS)/metal_route.md5: FORCE | $(BUILD)/metal_edit.def
	$(call content_stamp,$(ECO_BASE)/6_final.def $(BUILD)/metal_edit.def $(BUILD)/reports/metal_changes.txt \
	  $(LAYOUT_SETTINGS) $(METAL_ROUTE_SCRIPTS),$(PNR_VERSION))

$(BUILD)/metal_routed.def $(BUILD)/reports/metal_route.txt &: $(STAMPS)/metal_route.md5
	$(call run_layout,METAL_START_DEF=$(ECO_BASE)/6_final.def METAL_EDIT_DEF=$(BUILD)/metal_edit.def \
	  METAL_CHANGED=$(BUILD)/reports/metal_changes.txt METAL_DEF_OUT=$(BUILD)/metal_routed.def \
	  METAL_REPORT=$(BUILD)/reports/metal_route.txt $(PNR) -exit flow/metal_route.tcl,metal_route)

$(STAMPS)/metal_finish.md5: FORCE | $(BUILD)/metal_routed.def
	$(call content_stamp,$(ECO_BASE)/6_final.def $(BUILD)/metal_routed.def $(LAYOUT_SETTINGS) $(METAL_FINISH_SCRIPTS),$(PNR_VERSION))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/reports/metal_finish.txt &: $(STAMPS)/metal_finish.md5
	$(call run_layout,ECO_BASE=$(ECO_BASE) $(PNR) -exit flow/metal_finish.tcl,5_route)
