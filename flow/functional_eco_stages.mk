# Routed stage of a functional ECO
# The patched netlist is synthesized in this build, and the ECO script
# copies the changed registers' cones into the database.

FUNCTIONAL_ECO_SCRIPTS := flow/functional_eco.tcl flow/netlist.tcl
ECO_PREFIX ?= eco

$(STAMPS)/functional_eco.md5: FORCE | $(BUILD)/1_synth.v tech
	@test -f $(ECO_BASE)/6_final.odb || { echo "functional eco: no start database $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/6_final.def $(BUILD)/1_synth.v $(ECO_REGISTERS) $(LAYOUT_SETTINGS) \
	  $(FUNCTIONAL_ECO_SCRIPTS),$(PNR_VERSION) $(ECO_PREFIX))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/reports/functional_eco.txt &: $(STAMPS)/functional_eco.md5
	$(call run_layout,ECO_BASE=$(ECO_BASE) ECO_REGISTERS=$(ECO_REGISTERS) ECO_PREFIX=$(ECO_PREFIX) \
	  $(PNR) -exit flow/functional_eco.tcl,5_route)
