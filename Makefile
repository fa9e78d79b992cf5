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
include flow/handoff.mk
include tests/watermark/watermark.mk
include tests/tracker/tracker.mk

.PHONY: help model ci ci-signoff-slice ci-signoff-top ci-slice-flow ci-early-slice \
	ci-top-synth ci-early-top

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make model       protocol models (outside CI)"
	@echo "make slice-place place the slice;  make top-place  place the top"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Landing checks: each step's verdict goes into build/ci/, and the last line counts them.
# The function checks of the two levels are the longest steps, both bound by building
# the bench, so each takes half the cores; the layout chain shares them for its first
# minutes. The reset and scan checks and the slice's early sign-off follow the slice's
# placement. The top's synthesis and early sign-off read the committed slice views, so
# they need no slice layout. A step that fails leaves the others running.
CI_OUT := build/ci
CI_STEPS := ci-signoff-slice ci-signoff-top ci-slice-flow ci-early-slice ci-top-synth ci-early-top \
	xcheck-slice scan-slice watermark-compare watermark-compare-broken tracker-ack tracker-ack-broken
CI_JOBS := 4

ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@$(MAKE) --no-print-directory -j $(CI_JOBS) $(addprefix ci-step-,$(CI_STEPS))
	@for step in $(CI_STEPS); do \
	  echo "=== $$step ($$(cat $(CI_OUT)/$$step.time) s)"; \
	  if grep -q pass $(CI_OUT)/$$step.verdict; then tail -3 $(CI_OUT)/$$step.log; else tail -25 $(CI_OUT)/$$step.log; fi; \
	done
	@passed=$$(grep -l pass $(CI_OUT)/*.verdict | wc -l); failed=$$(grep -L pass $(CI_OUT)/*.verdict | wc -l); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

# Order inside the layout chain; the watermark and tracker checks follow the top's synthesis
ci-step-ci-early-slice: ci-step-scan-slice
ci-step-scan-slice: ci-step-xcheck-slice
ci-step-xcheck-slice: ci-step-ci-slice-flow
ci-step-ci-early-top: ci-step-ci-top-synth
ci-step-watermark-compare: ci-step-ci-top-synth
ci-step-watermark-compare-broken: ci-step-watermark-compare
ci-step-tracker-ack: ci-step-watermark-compare-broken
ci-step-tracker-ack-broken: ci-step-tracker-ack

ci-step-%:
	@start=$$(date +%s); echo "=== $* started"; \
	if $(MAKE) --no-print-directory $* > $(CI_OUT)/$*.log 2>&1; then \
	  echo pass > $(CI_OUT)/$*.verdict; else echo fail > $(CI_OUT)/$*.verdict; fi; \
	echo $$(( $$(date +%s) - start )) > $(CI_OUT)/$*.time; echo "=== $* $$(cat $(CI_OUT)/$*.verdict)"

# Function checks on the RTL at both levels
ci-signoff-slice:
	taskset -c 0-6 signoff run signoff/wls_slice.toml --only lock,design,bench,coverage,mutants -j 7

ci-signoff-top:
	taskset -c 7-14 signoff run signoff/wls_top.toml --only lock,design,bench,coverage,mutants -j 8

# Slice flow through global placement, its checks and equivalence
ci-slice-flow: ci-slice

ci-early-slice: ci-slice
	signoff run signoff/wls_slice.toml --early $(SLICE_OUT)/2_global.def

ci-top-synth: top-synth

ci-early-top: $(TOP_NETLIST)
	signoff run signoff/wls_top.toml --early $(TOP_NETLIST)
