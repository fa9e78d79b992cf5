# Dormagen-WLS: build, checks and sign-off. The tools and their command lines are in
# tools/tools.mk; the levels' flows are in flow/slice.mk and flow/top.mk.

SHELL := /bin/bash
.DEFAULT_GOAL := help

# Content stamps: a stage depends on the stamp of each input, and a stamp is rewritten
# only when the input's content changes, so a fresh checkout does not redo stages.
HASH_DIR := build/.hash
hashed = $(patsubst %,$(HASH_DIR)/%.md5,$(1))
$(HASH_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< | cmp -s - $@ || md5sum $< > $@
FORCE:

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tests/checks.mk
include flow/hier.mk

.PHONY: help model ci ci-signoff-slice ci-signoff-top ci-slice-flow ci-early-slice \
	ci-top-synth ci-early-top

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make model       protocol models (outside CI)"
	@echo "make slice-place place the slice;  make top-place  place the top"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Landing checks: each step's verdict goes into build/ci/, and the last line counts them
CI_OUT := build/ci
CI_STEPS := ci-signoff-slice ci-signoff-top ci-slice-flow ci-early-slice ci-top-synth ci-early-top \
	xcheck-slice scan-slice

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(CI_OUT)/$$step.log 2>&1; then \
	    echo pass > $(CI_OUT)/$$step.verdict; tail -3 $(CI_OUT)/$$step.log; \
	  else \
	    echo fail > $(CI_OUT)/$$step.verdict; tail -25 $(CI_OUT)/$$step.log; \
	  fi; \
	done
	@passed=$$(grep -l pass $(CI_OUT)/*.verdict | wc -l); failed=$$(grep -l fail $(CI_OUT)/*.verdict | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Function checks on the RTL at both levels
ci-signoff-slice:
	signoff run signoff/wls_slice.toml --only lock,design,bench,coverage,mutants

ci-signoff-top:
	signoff run signoff/wls_top.toml --only lock,design,bench,coverage,mutants

# Slice flow through global placement, its checks and equivalence
ci-slice-flow: ci-slice

ci-early-slice: ci-slice
	signoff run signoff/wls_slice.toml --early $(SLICE_OUT)/2_global.def

ci-top-synth: top-synth

ci-early-top: $(TOP_NETLIST) slice-views
	signoff run signoff/wls_top.toml --early $(TOP_NETLIST)
