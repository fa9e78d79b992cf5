# Release watermark against the frozen unit of release 1.0.2. Included after tests/checks.mk.

WATERMARK_OUT   := build/watermark
WATERMARK_RTL   ?= rtl/top/wls_watermark.sv
WATERMARK_BENCH := tests/watermark/wls_watermark_frozen.sv tests/watermark/wls_watermark_compare.sv

.PHONY: watermark-compare watermark-compare-broken
watermark-compare watermark-compare-broken: CHECKS_OUT := $(WATERMARK_OUT)

$(WATERMARK_OUT)/seed_%.args:
	mkdir -p $(@D)
	echo "+seed=$*" > $@

# Three seeds, each over every phase of the bench
watermark-compare: $(WATERMARK_OUT)/seed_1.args $(WATERMARK_OUT)/seed_2.args $(WATERMARK_OUT)/seed_3.args
	$(call checks_run,compare-1,RTL,wls_watermark_compare,watermark,\
		$(WATERMARK_BENCH) $(WATERMARK_RTL),$(WATERMARK_OUT)/seed_1.args)
	@grep '^watermark:   ' $(WATERMARK_OUT)/compare-1/sim.log
	$(call checks_run,compare-2,RTL,wls_watermark_compare,watermark,\
		$(WATERMARK_BENCH) $(WATERMARK_RTL),$(WATERMARK_OUT)/seed_2.args)
	$(call checks_run,compare-3,RTL,wls_watermark_compare,watermark,\
		$(WATERMARK_BENCH) $(WATERMARK_RTL),$(WATERMARK_OUT)/seed_3.args)

# The bench must stop with a mismatch on a copy whose first stage drops the valid bit of
# the odd entry of each pair, so that an entry sealed alone in an odd slot is ignored
WATERMARK_BROKEN    := $(WATERMARK_OUT)/broken/wls_watermark.sv
WATERMARK_FAULT     ?= sealed_entries\[2 \* p\] || sealed_entries\[2 \* p + 1\];
WATERMARK_FAULT_NEW ?= sealed_entries[2 * p];

watermark-compare-broken: $(WATERMARK_OUT)/seed_1.args
	mkdir -p $(dir $(WATERMARK_BROKEN))
	grep -q '$(WATERMARK_FAULT)' $(WATERMARK_RTL) \
		|| { echo "watermark-compare-broken: '$(WATERMARK_FAULT)' not found in $(WATERMARK_RTL)"; exit 1; }
	sed 's/$(WATERMARK_FAULT)/$(WATERMARK_FAULT_NEW)/' $(WATERMARK_RTL) > $(WATERMARK_BROKEN)
	printf '%s\n' $(abspath $(WATERMARK_BENCH) $(WATERMARK_BROKEN)) > $(WATERMARK_OUT)/broken/files.f
	cat $(WATERMARK_OUT)/seed_1.args >> $(WATERMARK_OUT)/broken/files.f
	if $(call RUN_SIM_RTL,$(WATERMARK_OUT)/broken/files.f,wls_watermark_compare,$(WATERMARK_OUT)/broken/sim.log); then \
	  echo "watermark-compare-broken: the bench passed the broken copy"; exit 1; fi
	grep -m1 'watermark: mismatch' $(WATERMARK_OUT)/broken/sim.log \
		|| { tail -12 $(WATERMARK_OUT)/broken/sim.log; echo "watermark-compare-broken: FAIL, no mismatch in $(WATERMARK_OUT)/broken/sim.log"; exit 1; }
	@echo "watermark-compare-broken: PASS, the bench stopped on the broken copy"

# Window of the watermark's inputs (every valid input less than 2^17 above the watermark),
# checked in every run of the top testbench by a checker bound into the unit
WATERMARK_WINDOW_CHECKER := tests/watermark/wls_watermark_window.sv

.PHONY: watermark-window watermark-window-broken
watermark-window:
	mkdir -p $(WATERMARK_OUT)
	set -o pipefail; BENCH_EXTRA=$(WATERMARK_WINDOW_CHECKER) taskset -c $(SIM_CPUS) tests/run_bench.sh $(WATERMARK_OUT)/window \
		| tee $(WATERMARK_OUT)/window.txt

# The same checker with a window of 256 must stop a run of the testbench
watermark-window-broken:
	mkdir -p $(WATERMARK_OUT)
	if BENCH_EXTRA=$(WATERMARK_WINDOW_CHECKER) BENCH_DEFINES=-DWATERMARK_WINDOW=256 taskset -c $(SIM_CPUS) \
	    tests/run_bench.sh $(WATERMARK_OUT)/window_broken > $(WATERMARK_OUT)/window_broken.txt; then \
	  echo "watermark-window-broken: every run passed with a window of 256"; exit 1; fi
	grep -m1 'outside the window of 00100' $(WATERMARK_OUT)/window_broken.txt \
		|| { tail -5 $(WATERMARK_OUT)/window_broken.txt; echo "watermark-window-broken: FAIL, no window error"; exit 1; }
	@echo "watermark-window-broken: PASS, a run stopped outside the window of 256"

# Lag of every slice's watermark copy behind the good acknowledgments at the link port
# (at most 15 cycles for slices 0 to 3 and 14 for slices 4 to 7), checked in every run of
# the top testbench by a checker bound into the top. Each run appends its largest lag per
# slice to a report, because the bench's verdict is its last line of output.
WATERMARK_LAG_CHECKER := tests/watermark/wls_watermark_lag.sv
WATERMARK_LAG_RUNS    := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: watermark-lag watermark-lag-broken
watermark-lag:
	rm -rf $(WATERMARK_OUT)/lag; mkdir -p $(WATERMARK_OUT)/lag
	set -o pipefail; BENCH_EXTRA=$(WATERMARK_LAG_CHECKER) \
	  BENCH_DEFINES='-DWATERMARK_LAG_REPORT="$(abspath $(WATERMARK_OUT))/lag/report.txt"' \
	  taskset -c $(SIM_CPUS) tests/run_bench.sh $(WATERMARK_OUT)/lag | tee $(WATERMARK_OUT)/lag.txt
	test "$$(grep -c '^lag: test=' $(WATERMARK_OUT)/lag/report.txt)" = $(WATERMARK_LAG_RUNS) \
		|| { echo "watermark-lag: FAIL, $(WATERMARK_OUT)/lag/report.txt does not hold one line per run"; exit 1; }
	cat $(WATERMARK_OUT)/lag/report.txt

# Bounds of 12 and 11 must stop a run: the release run's link acknowledges some segments
# early enough for lags of 13 and 12
WATERMARK_LAG_BROKEN := -DWATERMARK_LAG_WEST=12 -DWATERMARK_LAG_EAST=11

watermark-lag-broken:
	rm -rf $(WATERMARK_OUT)/lag_broken; mkdir -p $(WATERMARK_OUT)/lag_broken
	if BENCH_EXTRA=$(WATERMARK_LAG_CHECKER) \
	    BENCH_DEFINES='$(WATERMARK_LAG_BROKEN) -DWATERMARK_LAG_REPORT="$(abspath $(WATERMARK_OUT))/lag_broken/report.txt"' \
	    taskset -c $(SIM_CPUS) tests/run_bench.sh $(WATERMARK_OUT)/lag_broken > $(WATERMARK_OUT)/lag_broken.txt; then \
	  echo "watermark-lag-broken: every run passed with bounds of 12 and 11"; exit 1; fi
	grep -h -m1 'over the bound of 1[12]' $(WATERMARK_OUT)/lag_broken/logs/*.log | grep . \
		|| { tail -5 $(WATERMARK_OUT)/lag_broken.txt; echo "watermark-lag-broken: FAIL, no lag error"; exit 1; }
	@echo "watermark-lag-broken: PASS, a run stopped over the bounds of 12 and 11"
