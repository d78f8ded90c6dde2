# Blocks of the repository

# Pick the block
# BLOCK names the block that make works on, the first of BLOCKS unless
# given. Each block's own make settings stand in blocks/BLOCK/block.mk.
# Without BLOCK, make signoff and make ci cover every block.
ifeq ($(origin BLOCK),undefined)
EVERY_BLOCK := $(BLOCKS)
endif
BLOCK ?= $(firstword $(BLOCKS))
ifeq ($(filter $(BLOCK),$(BLOCKS)),)
$(error BLOCK $(BLOCK) is none of $(BLOCKS))
endif
BLOCK_DIR := blocks/$(BLOCK)
include $(BLOCK_DIR)/block.mk

# Thread count of the layouts in make signoff
# A block pins it in its make settings to the count that its releases were
# built with, since another count gives another layout.
SIGNOFF_THREADS ?= $(THREADS)

ifneq ($(EVERY_BLOCK),)
EVERY_BLOCK_LOGS := build/logs

ifneq ($(filter signoff ci,$(MAKECMDGOALS)),)
ifeq ($(origin BUILD),command line)
$(error BUILD names the build of one block, so give BLOCK with it)
endif
endif

.PHONY: signoff ci

# Run a command for a block with its output marked and kept
# The block's name goes before every line, the log keeps the lines as they
# were, and the command's status is left in the log's .rc file. Each block's
# make runs without the BUILD that this make exports, which is the first
# block's, so that the block's own settings give its build folder.
define marked
{ $(2) 2>&1; echo $$? > $(3).rc; } | tee $(3) | sed -u "s/^/[$(1)] /"
endef

# Sign-off of every block
# The layouts of all blocks are built side by side, each on its block's
# SIGNOFF_THREADS. The steps then run one at a time, block after block, so
# that no two sign-off runs overlap. A block whose layout failed counts one
# failure and runs no step.
signoff:
	@mkdir -p $(EVERY_BLOCK_LOGS)
	@for block in $(EVERY_BLOCK); do \
	  threads=$$(env -u BUILD $(MAKE) -s --no-print-directory BLOCK=$$block show-SIGNOFF_THREADS); \
	  echo "signoff: building the layouts of $$block on $$threads threads"; \
	  $(call marked,$$block,env -u BUILD $(MAKE) --no-print-directory BLOCK=$$block THREADS=$$threads layout,$(EVERY_BLOCK_LOGS)/signoff_$$block.log) & \
	done; \
	wait
	@passed=0; failed=0; \
	for block in $(EVERY_BLOCK); do \
	  threads=$$(env -u BUILD $(MAKE) -s --no-print-directory BLOCK=$$block show-SIGNOFF_THREADS); \
	  if [ "$$(cat $(EVERY_BLOCK_LOGS)/signoff_$$block.log.rc 2>/dev/null)" != 0 ]; then \
	    echo "signoff: FAIL $$block layout, see $(EVERY_BLOCK_LOGS)/signoff_$$block.log"; failed=$$((failed + 1)); continue; \
	  fi; \
	  echo "signoff: PASS $$block layout"; passed=$$((passed + 1)); \
	  steps=$$(env -u BUILD $(MAKE) -s --no-print-directory BLOCK=$$block THREADS=$$threads list-signoff-steps) \
	    || { echo "signoff: FAIL $$block, its steps could not be listed"; failed=$$((failed + 1)); continue; }; \
	  for step in $$steps; do \
	    echo "signoff: step $$block $$step"; \
	    if env -u BUILD $(MAKE) --no-print-directory BLOCK=$$block THREADS=$$threads $$step; then \
	      echo "signoff: PASS $$block $$step"; passed=$$((passed + 1)); \
	    else echo "signoff: FAIL $$block $$step"; failed=$$((failed + 1)); fi; \
	  done; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Continuous integration of every block
# The blocks' steps run side by side, each block's in its own order. A block
# whose make stops before it writes its count counts one failure.
ci:
	@mkdir -p $(EVERY_BLOCK_LOGS)
	@for block in $(EVERY_BLOCK); do \
	  rm -f $(EVERY_BLOCK_LOGS)/ci_$$block.count; \
	  $(call marked,$$block,env -u BUILD $(MAKE) --no-print-directory BLOCK=$$block ci CI_COUNT=$(EVERY_BLOCK_LOGS)/ci_$$block.count,$(EVERY_BLOCK_LOGS)/ci_$$block.log) & \
	done; \
	wait
	@passed=0; failed=0; \
	for block in $(EVERY_BLOCK); do \
	  if [ -f $(EVERY_BLOCK_LOGS)/ci_$$block.count ]; then \
	    read block_passed block_failed < $(EVERY_BLOCK_LOGS)/ci_$$block.count; \
	  else \
	    block_passed=0; block_failed=1; \
	  fi; \
	  echo "ci: $$block passed $$block_passed and failed $$block_failed steps, log in $(EVERY_BLOCK_LOGS)/ci_$$block.log"; \
	  passed=$$((passed + block_passed)); failed=$$((failed + block_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endif
