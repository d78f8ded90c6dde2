# Tests of release 1.5

.PHONY: eco-bench-release
ECO_TEST_STEPS := eco-bench-release

# Show that the new bench test fails on the RTL of the release before
# The bench files are named from the release before's sources, so they are
# moved to this release's patched copies.
ECO_NEW_TEST ?= commit_status
ECO_BENCH_LOG := $(ECO_BUILD)/logs/bench_on_release_before.log
ECO_BENCH_FILES := $(patsubst $(SOURCE_PREFIX)%,$(ECO_SOURCES)/%,$(BENCH_FILES))

eco-bench-release: eco-sources $(SRAM_MODELS)
	@echo "eco: running the patched bench's $(ECO_NEW_TEST) test on the unpatched RTL"
	@if $(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES),$(ECO_BENCH_LOG),+test=$(ECO_NEW_TEST) +period_ns=12.5) \
	    && grep "^BENCH" $(ECO_BENCH_LOG) | tail -1 | grep -q "^BENCH PASS"; then \
	  echo "check: the $(ECO_NEW_TEST) test passed on the unpatched RTL"; exit 1; \
	fi
	@grep -q "BENCH FAIL.*ID reads" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on ID"; exit 1; }
	@grep -q "BENCH FAIL.*STATUS reads .*bit 0" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on STATUS bit 0"; exit 1; }
	@grep -q "BENCH FAIL.*gate closed, .*found = 1, expected 0" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on the segment after STATUS read 0"; exit 1; }
	@grep -m4 "BENCH FAIL" $(ECO_BENCH_LOG)
	@echo "check: the unpatched RTL was caught"
