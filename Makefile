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

.PHONY: help model ci signoff-lock

help:
	@echo "make ci          checks run on every landing (see .ci/run)"
	@echo "make model       protocol models (outside CI)"
	@echo "make slice-place place the slice;  make top-place  place the top"

# Protocol models, outside CI
model:
	$(MAKE) -C model

# Landing checks
ci:
	bash flow/scripts/ci.sh
