# Own checks: scan shift and four-state simulation

SIM_MODELS := $(call setting,cell_verilog macro_models)
XPROP_BENCH := $(call setting,xprop_bench)
XPROP_TOP := $(call setting,xprop_top)
SCAN_HARNESS := $(call setting,scan_harness)
SCAN_CHAIN_COUNT := $(call setting,scan_chain_count)
FLOP_PATTERN := $(call setting,flop_pattern)

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# List the flip-flops outside the chains, shift a pattern through every
# chain of the final netlist and measure each chain end's distance to its port
# on the final database (bounded where the setting scan_end_bound is set)
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_LOG ?= $(BUILD)/logs/check_scan.log
SCAN_ENDS_LOG ?= $(BUILD)/logs/check_scan_ends.log

check-scan: $(BUILD)/6_final.v
	@test -f $(SCAN_NETLIST) || { echo "scan: FAIL, no netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: FAIL, no chain list at $(SCAN_CHAINS)"; exit 1; }
	@tclsh tests/scan/outside_chains.tcl $(SCAN_NETLIST) $(SCAN_CHAINS) '$(FLOP_PATTERN)' 'spare_*'
	@echo "scan: shifting through the chains of $(SCAN_NETLIST)"
	@$(call simulate,scan_tb,$(SIM_MODELS) $(SCAN_NETLIST) $(SCAN_HARNESS) tests/scan/scan_tb.sv,$(SCAN_LOG),+chains=$(SCAN_CHAINS) +define+SCAN_CHAINS=$(SCAN_CHAIN_COUNT)) \
	  || { echo "scan: FAIL, see $(SCAN_LOG)"; exit 1; }
	@grep -q "^scan: PASS" $(SCAN_LOG) || { echo "scan: FAIL, the bench gave no verdict"; exit 1; }
	@CHAINS=$(SCAN_CHAINS) $(PNR) -exit flow/check_scan_ends.tcl > $(SCAN_ENDS_LOG) 2>&1; status=$$?; \
	grep "^scan ends:" $(SCAN_ENDS_LOG); \
	if [ $$status -ne 0 ] || ! grep -q "^scan ends: \(PASS\|no bound\)" $(SCAN_ENDS_LOG); then \
	  echo "scan: FAIL, chain ends, see $(SCAN_ENDS_LOG)"; exit 1; \
	fi

# Show that the check fails on a netlist with one chain link cut
BAD_CHAIN := $(call setting,bad_chain)

check-scan-bad: $(BUILD)/6_final.v
	mkdir -p $(BUILD)/scratch
	tclsh tests/scan/cut_link.tcl $< $(SCAN_CHAINS) $(BAD_CHAIN) $(BUILD)/scratch/cut_chain.v
	@if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/scratch/cut_chain.v \
	    SCAN_LOG=$(BUILD)/logs/check_scan_bad.log; then \
	  echo "check: the cut chain passed"; exit 1; \
	fi
	@grep -q "^scan: chain $(BAD_CHAIN), .* [1-9][0-9]* wrong" $(BUILD)/logs/check_scan_bad.log \
	  || { echo "check: the run failed, but not on chain $(BAD_CHAIN)"; exit 1; }
	@echo "check: the cut chain was caught"
	@flop=$$(awk -v chain=$(BAD_CHAIN) 'NF == 3 && $$1 == chain { print $$3; exit }' $(SCAN_CHAINS)); \
	awk -v flop="$$flop" '!(NF == 3 && $$3 == flop)' $(SCAN_CHAINS) > $(BUILD)/scratch/short_chain_list.txt; \
	if tclsh tests/scan/outside_chains.tcl $< $(BUILD)/scratch/short_chain_list.txt '$(FLOP_PATTERN)' 'spare_*' \
	    > $(BUILD)/logs/check_scan_outside_bad.log; then \
	  cat $(BUILD)/logs/check_scan_outside_bad.log; echo "check: the flip-flop left out of the chain list passed"; exit 1; \
	fi; \
	grep "FAIL" $(BUILD)/logs/check_scan_outside_bad.log; \
	grep -qF "FAIL, $$flop " $(BUILD)/logs/check_scan_outside_bad.log \
	  || { echo "check: the check failed, but not on $$flop"; exit 1; }; \
	echo "check: the flip-flop left out of the chain list was caught"
	@if [ -n "$(call optional_setting,scan_end_bound)" ]; then \
	  CHAINS=$(SCAN_CHAINS) OLD_ORDER_OUT=$(BUILD)/scratch/old_order_chains.txt $(PNR) -exit flow/check_scan_ends.tcl \
	    > $(BUILD)/logs/check_scan_old_order.log 2>&1 || { echo "check: the chain list in the old order was not written"; exit 1; }; \
	  if CHAINS=$(BUILD)/scratch/old_order_chains.txt $(PNR) -exit flow/check_scan_ends.tcl \
	      > $(BUILD)/logs/check_scan_ends_bad.log 2>&1; then \
	    grep "^scan ends:" $(BUILD)/logs/check_scan_ends_bad.log; echo "check: the chains in the old order passed"; exit 1; \
	  fi; \
	  grep "^scan ends: .*FAIL" $(BUILD)/logs/check_scan_ends_bad.log; \
	  grep -q "^scan ends: FAIL, [1-9]" $(BUILD)/logs/check_scan_ends_bad.log \
	    || { echo "check: the check failed, but on no chain end"; exit 1; }; \
	  echo "check: the chains in the old order were caught"; \
	else \
	  echo "check: no chain end bound is set for this block, so the old order is not tried"; \
	fi

# Sample the control outputs after reset, on the RTL and the netlists
# A metal ECO's build adds its final netlist, whose new state lives in spare
# cells that no synthesized netlist holds.
XPROP_RTL ?= $(RTL_FILES)
XPROP_LOG ?= $(BUILD)/logs/check_xprop
XPROP_NETLISTS ?= $(BUILD)/1_synth.v

check-xprop: $(XPROP_NETLISTS)
	@failed=0; runs=1; \
	echo "xprop: RTL"; \
	$(call simulate,$(XPROP_TOP),$(SIM_MODELS) $(XPROP_RTL) $(XPROP_BENCH),$(XPROP_LOG)_rtl.log) \
	  && grep -q "^xprop: PASS" $(XPROP_LOG)_rtl.log || failed=$$((failed + 1)); \
	for netlist in $(XPROP_NETLISTS); do \
	  runs=$$((runs + 1)); \
	  log=$(XPROP_LOG)_$$(basename $$netlist .v).log; \
	  echo "xprop: netlist $$netlist"; \
	  $(call simulate,$(XPROP_TOP),$(SIM_MODELS) $$netlist $(XPROP_BENCH),$$log,+define+NETLIST) \
	    && grep -q "^xprop: PASS" $$log || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "xprop: FAIL in $$failed of $$runs runs"; exit 1; fi; \
	echo "xprop: PASS in all $$runs runs"

# Show that the check fails on RTL whose register lost its reset
BAD_RESET_REGISTER := $(call setting,bad_reset_register)
BAD_RESET_FILE := $(call setting,bad_reset_file)
BAD_RESET_RTL := $(filter %/$(BAD_RESET_FILE),$(RTL_FILES))

check-xprop-bad:
	mkdir -p $(BUILD)/scratch
	@test -n "$(BAD_RESET_RTL)" || { echo "check: no $(BAD_RESET_FILE) among the RTL files"; exit 1; }
	awk -v register=$(BAD_RESET_REGISTER) -f tests/cases/drop_register_reset.awk $(BAD_RESET_RTL) \
	  > $(BUILD)/scratch/$(BAD_RESET_FILE)
	@if cmp -s $(BAD_RESET_RTL) $(BUILD)/scratch/$(BAD_RESET_FILE); then echo "check: the reset was not found"; exit 1; fi
	@if $(call simulate,$(XPROP_TOP),$(SIM_MODELS) $(patsubst %/$(BAD_RESET_FILE),$(BUILD)/scratch/$(BAD_RESET_FILE),$(RTL_FILES)) \
	    $(XPROP_BENCH),$(BUILD)/logs/check_xprop_bad.log); then \
	  echo "check: the missing reset passed"; exit 1; \
	fi
	@grep -q "^xprop: $(BAD_RESET_REGISTER) is" $(BUILD)/logs/check_xprop_bad.log \
	  || { echo "check: the run failed, but not on $(BAD_RESET_REGISTER)"; exit 1; }
	@echo "check: the missing reset was caught"

# Compare the abstract with a reference pin table
# A block that takes another block's pins (setting pin_reference) is held to
# them pin by pin, by name, direction, use, layer and rectangle, and to its
# outline. make pin-reference writes the table from the reference abstract
# (setting pin_reference_abstract) and check-pins-reference compares the
# table with that abstract, which must have been built.
PIN_REFERENCE := $(call optional_setting,pin_reference)
PIN_REFERENCE_ABSTRACT := $(call optional_setting,pin_reference_abstract)
BAD_PIN := $(call optional_setting,bad_pin)

.PHONY: check-pins check-pins-bad check-pins-reference pin-reference

check-pins: $(BUILD)/handoff/$(DESIGN).lef
	@test -n "$(PIN_REFERENCE)" || { echo "pins: FAIL, no setting pin_reference"; exit 1; }
	tclsh flow/abstract_pins.tcl compare $(PIN_REFERENCE) $<

# Show that the comparison fails on an abstract with one pin moved by a track
check-pins-bad: $(BUILD)/handoff/$(DESIGN).lef
	mkdir -p $(BUILD)/scratch
	tclsh tests/cases/move_pin.tcl $< $(BAD_PIN) $(BUILD)/scratch/moved_pin.lef
	@if tclsh flow/abstract_pins.tcl compare $(PIN_REFERENCE) $(BUILD)/scratch/moved_pin.lef \
	    > $(BUILD)/logs/check_pins_bad.log 2>&1; then \
	  cat $(BUILD)/logs/check_pins_bad.log; echo "check: the moved pin passed"; exit 1; \
	fi
	@cat $(BUILD)/logs/check_pins_bad.log
	@grep -qF "abstract: pin $(firstword $(BAD_PIN)) is " $(BUILD)/logs/check_pins_bad.log \
	  && grep -q "FAIL, 1 differences" $(BUILD)/logs/check_pins_bad.log \
	  || { echo "check: the comparison failed, but not on $(firstword $(BAD_PIN)) alone"; exit 1; }
	@echo "check: the moved pin was caught"

check-pins-reference:
	@test -f $(PIN_REFERENCE_ABSTRACT) || { echo "pins: FAIL, no reference abstract at $(PIN_REFERENCE_ABSTRACT)"; exit 1; }
	tclsh flow/abstract_pins.tcl compare $(PIN_REFERENCE) $(PIN_REFERENCE_ABSTRACT)

pin-reference:
	@test -f $(PIN_REFERENCE_ABSTRACT) || { echo "pins: no reference abstract at $(PIN_REFERENCE_ABSTRACT)"; exit 1; }
	md5=$$(md5sum < $(dir $(PIN_REFERENCE_ABSTRACT))../6_final.def | cut -c1-32); \
	tclsh flow/abstract_pins.tcl table $(PIN_REFERENCE_ABSTRACT) $(PIN_REFERENCE) \
	  "$(PIN_REFERENCE_ABSTRACT) (its layout's final DEF MD5 $$md5) by make pin-reference"
