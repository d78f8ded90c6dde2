# Tests of release 1.1

.PHONY: eco-bench-release eco-wrap
ECO_TEST_STEPS := eco-bench-release eco-wrap

# Show that the new bench test fails on the RTL of the release before
ECO_NEW_TEST ?= discards
ECO_BENCH_LOG := $(ECO_BUILD)/logs/bench_on_release_before.log

eco-bench-release: eco-sources $(SRAM_MODELS)
	@echo "eco: running the patched bench's $(ECO_NEW_TEST) test on the unpatched RTL"
	@if $(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(RTL_FILES) $(addprefix $(ECO_SOURCES)/,$(BENCH_FILES)),$(ECO_BENCH_LOG),+test=$(ECO_NEW_TEST) +period_ns=12.5) \
	    && grep "^BENCH" $(ECO_BENCH_LOG) | tail -1 | grep -q "^BENCH PASS"; then \
	  echo "check: the $(ECO_NEW_TEST) test passed on the unpatched RTL"; exit 1; \
	fi
	@grep -q "BENCH FAIL.*DISCARDS reads" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on DISCARDS"; exit 1; }
	@grep -m3 "BENCH FAIL" $(ECO_BENCH_LOG)
	@echo "check: the unpatched RTL was caught"

# Run the long test that wraps SEGMENTS on the patched RTL
ECO_WRAP_LOG := $(ECO_BUILD)/logs/bench_wrap.log

eco-wrap: eco-sources $(SRAM_MODELS)
	@echo "eco: running the wrap test on the patched RTL"
	@$(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(addprefix $(ECO_SOURCES)/,$(RTL_FILES) $(BENCH_FILES)),$(ECO_WRAP_LOG),+test=wrap +period_ns=12.5) \
	  || { echo "eco: FAIL, see $(ECO_WRAP_LOG)"; exit 1; }
	@grep "^BENCH" $(ECO_WRAP_LOG) | tail -1 | grep -q "^BENCH PASS" || { echo "eco: FAIL, the wrap test gave no verdict"; exit 1; }
	@grep "^\[.*wrap: 655[0-9]0 segments" $(ECO_WRAP_LOG)
