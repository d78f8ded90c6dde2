# Own tests: scan shift and four-state simulation

KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref
SIM_MODELS := $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/primitives.v \
  $(KIT_VERILOG)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $(KIT_VERILOG)/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad

# Shift a pattern through every chain of the final netlist
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/reports/scan_chains.txt
SCAN_LOG ?= $(BUILD)/logs/check_scan.log

check-scan: $(BUILD)/6_final.v
	@test -f $(SCAN_NETLIST) || { echo "scan: FAIL, no netlist at $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan: FAIL, no chain list at $(SCAN_CHAINS)"; exit 1; }
	@echo "scan: shifting through the chains of $(SCAN_NETLIST)"
	@$(call simulate,scan_tb,$(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_tb.sv,$(SCAN_LOG),+chains=$(SCAN_CHAINS)) \
	  || { echo "scan: FAIL, see $(SCAN_LOG)"; exit 1; }
	@grep -q "^scan: PASS" $(SCAN_LOG) || { echo "scan: FAIL, the bench gave no verdict"; exit 1; }

# Show that the check fails on a netlist with one chain link cut
check-scan-bad: $(BUILD)/6_final.v
	mkdir -p $(BUILD)/scratch
	tclsh tests/scan/cut_link.tcl $< $(SCAN_CHAINS) $(BUILD)/scratch/cut_chain.v
	@if $(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD)/scratch/cut_chain.v \
	    SCAN_LOG=$(BUILD)/logs/check_scan_bad.log; then \
	  echo "check: the cut chain passed"; exit 1; \
	fi
	@grep -q "^scan: chain 3, .* [1-9][0-9]* wrong" $(BUILD)/logs/check_scan_bad.log \
	  || { echo "check: the run failed, but not on chain 3"; exit 1; }
	@echo "check: the cut chain was caught"

# Sample the control outputs after reset, on the RTL and the synthesized netlist
XPROP_RTL ?= $(RTL_FILES)
XPROP_LOG ?= $(BUILD)/logs/check_xprop

check-xprop: $(BUILD)/1_synth.v
	@failed=0; \
	echo "xprop: RTL"; \
	$(call simulate,xprop_tb,$(SIM_MODELS) $(XPROP_RTL) tests/xprop/xprop_tb.sv,$(XPROP_LOG)_rtl.log) \
	  && grep -q "^xprop: PASS" $(XPROP_LOG)_rtl.log || failed=$$((failed + 1)); \
	echo "xprop: synthesized netlist $<"; \
	$(call simulate,xprop_tb,$(SIM_MODELS) $< tests/xprop/xprop_tb.sv,$(XPROP_LOG)_synth.log,+define+NETLIST) \
	  && grep -q "^xprop: PASS" $(XPROP_LOG)_synth.log || failed=$$((failed + 1)); \
	if [ $$failed -gt 0 ]; then echo "xprop: FAIL in $$failed of 2 runs"; exit 1; fi; \
	echo "xprop: PASS in both runs"

# Show that the check fails on RTL whose cb_valid register lost its reset
OUTPUT_RTL := $(filter %/dbf_output.sv,$(RTL_FILES))

check-xprop-bad:
	mkdir -p $(BUILD)/scratch
	sed -f tests/cases/drop_cb_valid_reset.sed $(OUTPUT_RTL) > $(BUILD)/scratch/dbf_output.sv
	@if cmp -s $(OUTPUT_RTL) $(BUILD)/scratch/dbf_output.sv; then echo "check: the reset was not found"; exit 1; fi
	@if $(call simulate,xprop_tb,$(SIM_MODELS) $(patsubst %/dbf_output.sv,$(BUILD)/scratch/dbf_output.sv,$(RTL_FILES)) \
	    tests/xprop/xprop_tb.sv,$(BUILD)/logs/check_xprop_bad.log); then \
	  echo "check: the missing reset passed"; exit 1; \
	fi
	@grep -q "^xprop: cb_valid is" $(BUILD)/logs/check_xprop_bad.log \
	  || { echo "check: the run failed, but not on cb_valid"; exit 1; }
	@echo "check: the missing reset was caught"
