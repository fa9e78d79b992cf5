# Murphi models of the ordering protocol and the slice pipeline (rumur)

MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(MODEL_DIR)/../build/model
THREADS ?= 4
RUMUR ?= rumur
CC ?= gcc
CFLAGS := -O2 -mcx16
TIME_LIMIT ?= 300

# The slice model is explored to a depth of 20 cycles, which is as far as five minutes reach.
SLICE_BOUND ?= 20

# Rate check: one key written over both blocks back to back, with a window wide enough that
# the credits and the release delay decide the rate
RATE_SETTINGS := -e 's/^  IDEAL : 0;/  IDEAL : 1;/' -e 's/^  SEQS : 16;/  SEQS : 32;/' \
                 -e 's/^  QUARTER : 4;/  QUARTER : 8;/' -e 's/^  LAG : 3;/  LAG : 8;/' -e '/^ *cover /d'

# Progress check: the messages model with a fair link, no resets and the seal count set
# before the engine is enabled, at one slice and one epoch.  Its covers are dropped because
# the reset cases cannot occur.
PROGRESS_SETTINGS := -e 's/^  PROGRESS : 0;/  PROGRESS : 1;/' -e 's/^  SLICES : 2;/  SLICES : 1;/' \
                     -e 's/^  EPOCHS : 2;/  EPOCHS : 1;/' -e '/^ *cover /d'

.PHONY: all messages slice slice_rate progress broken broken_run clean

all: messages slice slice_rate progress

# build one checker: $(1) name, $(2) source, $(3) sed edits, $(4) rumur options, $(5) any word
# for a progress check, which keeps the liveness properties and detects deadlocks
define checker
	mkdir -p $(BUILD)
	sed $(if $(5),,-e '/^liveness/,$$d') $(3) $(2) > $(BUILD)/$(1).m
	$(RUMUR) --threads $(THREADS) --deadlock-detection $(if $(5),stuttering,off) $(4) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

messages:
	$(call checker,messages,$(MODEL_DIR)/messages.m,,)
	timeout $(TIME_LIMIT) $(BUILD)/messages > $(BUILD)/messages.log
	tail -n 8 $(BUILD)/messages.log

slice:
	$(call checker,slice,$(MODEL_DIR)/slice.m,,--bound $(SLICE_BOUND))
	timeout $(TIME_LIMIT) $(BUILD)/slice > $(BUILD)/slice.log
	tail -n 8 $(BUILD)/slice.log

slice_rate:
	$(call checker,slice_rate,$(MODEL_DIR)/slice.m,$(RATE_SETTINGS),)
	timeout $(TIME_LIMIT) $(BUILD)/slice_rate > $(BUILD)/slice_rate.log
	tail -n 8 $(BUILD)/slice_rate.log

progress:
	$(call checker,progress,$(MODEL_DIR)/messages.m,$(PROGRESS_SETTINGS),,progress)
	timeout $(TIME_LIMIT) $(BUILD)/progress > $(BUILD)/progress.log
	tail -n 8 $(BUILD)/progress.log

# Deliberately broken variants.  Each must end in an error; a variant that passes fails here.
MESSAGE_VARIANTS := 1 2 3 4 5 7 8
PROGRESS_VARIANTS := 9 10
SLICE_VARIANTS := 2 3

broken:
	@set -e; for v in $(MESSAGE_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile broken_run NAME=messages_v$$v \
	    SOURCE=$(MODEL_DIR)/messages.m EDITS="-e 's/^  VARIANT : 0;/  VARIANT : $$v;/'" OPTIONS=; \
	done
	@set -e; for v in $(SLICE_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile broken_run NAME=slice_v$$v \
	    SOURCE=$(MODEL_DIR)/slice.m EDITS="-e 's/^  VARIANT : 0;/  VARIANT : $$v;/'" OPTIONS="--bound $(SLICE_BOUND)"; \
	done
	@$(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile broken_run NAME=slice_rate_v1 \
	  SOURCE=$(MODEL_DIR)/slice.m EDITS="$(RATE_SETTINGS) -e 's/^  VARIANT : 0;/  VARIANT : 1;/'" OPTIONS=
	@set -e; for v in $(PROGRESS_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(MODEL_DIR)/Makefile broken_run NAME=progress_v$$v \
	    SOURCE=$(MODEL_DIR)/messages.m EDITS="$(PROGRESS_SETTINGS) -e 's/^  VARIANT : 0;/  VARIANT : $$v;/'" \
	    OPTIONS= PROGRESS=progress; \
	done

broken_run:
	$(call checker,$(NAME),$(SOURCE),$(EDITS),$(OPTIONS) --counterexample-trace diff,$(PROGRESS))
	@timeout $(TIME_LIMIT) $(BUILD)/$(NAME) > $(BUILD)/$(NAME).log; status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q -e 'error trace for' -e 'violated:' $(BUILD)/$(NAME).log; then \
	  echo "$(NAME): no error found (exit $$status)"; exit 1; \
	fi; \
	{ grep -m 1 -A 2 'error trace for' $(BUILD)/$(NAME).log | tail -n 1; \
	  grep -m 1 'violated:' $(BUILD)/$(NAME).log; } | head -n 1 | sed 's/^\s*/$(NAME): /'

clean:
	rm -rf $(BUILD)
