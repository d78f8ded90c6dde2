# Tests of release 1.1

.PHONY: eco-bench-release
ECO_TEST_STEPS := eco-bench-release

# Show that the new bench test fails on the RTL of the release before
# The bench files are named from the release before's sources, so they are
# moved to this release's patched copies. The beam clock runs at the block's
# own period, which the design file gives for beam_clk.
ECO_NEW_TEST ?= commit_status
ECO_BENCH_LOG := $(ECO_BUILD)/logs/bench_on_release_before.log
ECO_BENCH_FILES := $(patsubst $(SOURCE_PREFIX)%,$(ECO_SOURCES)/%,$(BENCH_FILES))
ECO_BEAM_PERIOD := $(if $(wildcard $(DESIGN_JSON)),$(shell awk '/"port": *"beam_clk"/ { clock = 1 } \
  clock && /"period_ns"/ { gsub(/[^0-9.]/, "", $$2); print $$2; exit }' $(DESIGN_JSON)))

eco-bench-release: eco-sources $(SRAM_MODELS)
	@test -n "$(ECO_BEAM_PERIOD)" || { echo "check: $(DESIGN_JSON) gives no period for beam_clk"; exit 1; }
	@echo "eco: running the patched bench's $(ECO_NEW_TEST) test on the unpatched RTL, beam clock $(ECO_BEAM_PERIOD) ns"
	@if $(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(RTL_FILES) $(ECO_BENCH_FILES),$(ECO_BENCH_LOG),+test=$(ECO_NEW_TEST) +period_ns=$(ECO_BEAM_PERIOD)) \
	    && grep "^BENCH" $(ECO_BENCH_LOG) | tail -1 | grep -q "^BENCH PASS"; then \
	  echo "check: the $(ECO_NEW_TEST) test passed on the unpatched RTL"; exit 1; \
	fi
	@grep -q "beam clock $(ECO_BEAM_PERIOD)0* ns" $(ECO_BENCH_LOG) \
	  || { echo "check: the run did not start at a beam clock of $(ECO_BEAM_PERIOD) ns"; exit 1; }
	@grep -q "BENCH FAIL.*ID reads" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on ID"; exit 1; }
	@grep -q "BENCH FAIL.*STATUS reads .*bit 0" $(ECO_BENCH_LOG) \
	  || { echo "check: the run failed, but not on STATUS bit 0"; exit 1; }
	@grep -m3 "BENCH FAIL" $(ECO_BENCH_LOG)
	@echo "check: the unpatched RTL was caught"
