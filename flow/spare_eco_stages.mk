# Routed stage of a spare ECO
# The script adds spare clusters and decap fill to the start's database and
# moves none of its cells.

SPARE_ECO_SCRIPTS := flow/spare_eco.tcl flow/spares.tcl

$(STAMPS)/spare_eco.md5: FORCE | tech
	@test -f $(ECO_BASE)/6_final.odb || { echo "spare eco: no start database $(ECO_BASE)/6_final.odb"; exit 1; }
	$(call content_stamp,$(ECO_BASE)/6_final.def $(LAYOUT_SETTINGS) $(SPARE_ECO_SCRIPTS),$(PNR_VERSION))

$(BUILD)/5_route.odb $(BUILD)/5_route.def $(BUILD)/reports/spare_eco.txt &: $(STAMPS)/spare_eco.md5
	$(call run_layout,ECO_BASE=$(ECO_BASE) $(PNR) -exit flow/spare_eco.tcl,5_route)
