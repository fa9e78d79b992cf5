# Checks across the hierarchy and the whole sign-off. Included by the project Makefile
# after the level make files, whose kit and outputs it reads.

HIER_OUT ?= build/hier

# These sessions run beside the layout runs, on cores of their own
HIER_PNR_CPUS    ?= 12-14
HIER_PNR_THREADS ?= 3

# Flat timing reads the routed netlists with the sign-off parasitics of each level
HIER_CORNERS          := SS FF
HIER_TOP_NETLIST      ?= $(TOP_FINAL)/wls_top.v
HIER_SLICE_NETLIST    ?= $(SLICE_FINAL)/wls_slice.v
HIER_TOP_PARASITICS   ?= build/signoff/wls_top/parasitics
HIER_SLICE_PARASITICS ?= build/signoff/wls_slice/parasitics
HIER_TOP_SPEF         ?= $(HIER_TOP_PARASITICS)/$*.spef
HIER_SLICE_SPEF       ?= $(HIER_SLICE_PARASITICS)/$*.spef

HIER_TIMING_TARGETS := $(foreach corner,$(HIER_CORNERS),hier-timing-$(corner))
LEVEL_CHECK_TARGETS := level-checks-slice level-checks-top

.PHONY: hier-timing level-checks signoff $(HIER_TIMING_TARGETS) $(LEVEL_CHECK_TARGETS)
$(HIER_TIMING_TARGETS) $(LEVEL_CHECK_TARGETS): PNR_CPUS = $(HIER_PNR_CPUS)
$(HIER_TIMING_TARGETS) $(LEVEL_CHECK_TARGETS): PNR_THREADS = $(HIER_PNR_THREADS)

# Flat timing, skew through the hierarchy and the boundary paths, one corner a session
hier-timing: $(HIER_TIMING_TARGETS)
$(HIER_TIMING_TARGETS): hier-timing-%:
	mkdir -p $(HIER_OUT)
	FLOW_SCRIPTS=flow/scripts HIER_OUT=$(HIER_OUT) HIER_CORNER=$* \
	HIER_LIBS="$(if $(filter SS,$*),$(KIT_SLOW_LIBS),$(KIT_FAST_LIBS))" \
	HIER_TOP_NETLIST=$(HIER_TOP_NETLIST) HIER_SLICE_NETLIST=$(HIER_SLICE_NETLIST) \
	HIER_TOP_SPEF=$(HIER_TOP_SPEF) HIER_SLICE_SPEF=$(HIER_SLICE_SPEF) HIER_SDC=$(TOP_FUNC_SDC) \
	$(call RUN_PNR,flow/scripts/hier_timing.tcl,$(HIER_OUT)/flat_$*.log)
	@cat $(HIER_OUT)/flat_$*.txt

# SLVT share, slice utilization, outline, channels and pin sides of each routed level, and
# at the top the slices' reserved M6 tracks: on its grid, and open in its hand-off abstract
LEVEL_CELL_LEFS := $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
level-checks: $(LEVEL_CHECK_TARGETS)
level-checks-slice: LEVEL_LEFS = $(KIT_TECH_LEF) $(LEVEL_CELL_LEFS) $(KIT_SRAM_LEF)
level-checks-slice: LEVEL_DEF = $(SLICE_FINAL)/wls_slice.def
level-checks-top: LEVEL_LEFS = $(KIT_TECH_LEF) $(LEVEL_CELL_LEFS) $(SLICE_ABSTRACT_LEF)
level-checks-top: LEVEL_DEF = $(TOP_FINAL)/wls_top.def
level-checks-top: LEVEL_SLICE_DEF = $(SLICE_FINAL)/wls_slice.def
level-checks-top: LEVEL_TOP_ABSTRACT = $(HANDOFF_OUT)/lef/wls_top.lef
$(LEVEL_CHECK_TARGETS): level-checks-%:
	mkdir -p $(HIER_OUT)
	FLOW_SCRIPTS=flow/scripts HIER_OUT=$(HIER_OUT) LEVEL=$* LEVEL_LEFS="$(LEVEL_LEFS)" LEVEL_DEF=$(LEVEL_DEF) LEVEL_SLICE_DEF=$(LEVEL_SLICE_DEF) \
	LEVEL_TOP_ABSTRACT=$(LEVEL_TOP_ABSTRACT) \
	$(call RUN_PNR,flow/scripts/level_checks.tcl,$(HIER_OUT)/level_$*.log)
	@cat $(HIER_OUT)/level_$*.txt

# Static drop of the top's grid with each slice drawing its recorded power, fed from
# the bumps of the sign-off configuration
top-ir: PNR_CPUS = $(HIER_PNR_CPUS)
top-ir: PNR_THREADS = $(HIER_PNR_THREADS)
.PHONY: top-ir
top-ir:
	mkdir -p $(HIER_OUT)/ir
	FLOW_SCRIPTS=flow/scripts IR_OUT=$(HIER_OUT)/ir IR_DEF=$(TOP_FINAL)/wls_top.def \
	IR_SLICE_LEF=$(SLICE_ABSTRACT_LEF) IR_BUMPS=signoff/wls_top_bumps.toml IR_RECORD=runs/signoff.csv \
	KIT_TYP_LIBS="$(KIT_TYP_LIBS)" KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" \
	KIT_SRAM_LEF=$(KIT_SRAM_LEF) KIT_RC=$(KIT_RC) \
	$(call RUN_PNR,flow/scripts/top_ir.tcl,$(HIER_OUT)/top_ir.log)
	@cat $(HIER_OUT)/ir/top_ir.txt

# Whole sign-off, outside CI: every level from its sources to GDS and through the
# sign-off command, then the project's own checks, the audits on their broken copies
# and the hand-off views. The slice's whole run goes beside the top's layout, and the
# own checks beside the whole runs, each on cores of its own; the top's whole run
# follows the slice's, whose verdict it reads. Every step runs, each into its own log,
# and the steps that failed are listed at the end.
SIGNOFF_OUT   := build/steps
SIGNOFF_CPUS  ?= 0-7
SIGNOFF_THREADS ?= 8
SIGNOFF_JOBS  ?= 4
SIGNOFF_STEPS := slice-layout slice-signoff top-layout top-signoff xcheck-slice scan-slice \
	slice-audit-broken xcheck-top scan-top top-audit-broken level-checks top-ir handoff hier-timing
slice-audit-broken: PNR_CPUS = $(HIER_PNR_CPUS)
slice-audit-broken: PNR_THREADS = $(HIER_PNR_THREADS)

.PHONY: slice-layout top-layout
slice-layout: slice-audit slice-views
top-layout: top-audit

signoff:
	@rm -rf $(SIGNOFF_OUT); mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-step-,$(SIGNOFF_STEPS))
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step ($$(cat $(SIGNOFF_OUT)/$$step.time) s)"; \
	  tail -3 $(SIGNOFF_OUT)/$$step.log; \
	  grep -q pass $(SIGNOFF_OUT)/$$step.verdict || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "every level and check passed"

# Order of the steps
signoff-step-slice-signoff signoff-step-top-layout signoff-step-xcheck-slice \
	signoff-step-slice-audit-broken: signoff-step-slice-layout
signoff-step-top-signoff: signoff-step-slice-signoff signoff-step-top-layout
signoff-step-scan-slice: signoff-step-xcheck-slice
signoff-step-xcheck-top: signoff-step-xcheck-slice signoff-step-top-layout
signoff-step-scan-top: signoff-step-scan-slice signoff-step-top-layout
signoff-step-top-audit-broken signoff-step-level-checks signoff-step-handoff: signoff-step-top-layout
signoff-step-level-checks: signoff-step-handoff
signoff-step-top-ir: signoff-step-slice-signoff signoff-step-top-layout
signoff-step-hier-timing: signoff-step-top-signoff

signoff-step-%:
	@start=$$(date +%s); echo "=== $* started $$(date -u +%H:%M:%S)"; \
	if $(MAKE) --no-print-directory $* > $(SIGNOFF_OUT)/$*.log 2>&1; then \
	  echo pass > $(SIGNOFF_OUT)/$*.verdict; else echo fail > $(SIGNOFF_OUT)/$*.verdict; fi; \
	echo $$(( $$(date +%s) - start )) > $(SIGNOFF_OUT)/$*.time; \
	echo "=== $* $$(cat $(SIGNOFF_OUT)/$*.verdict) after $$(cat $(SIGNOFF_OUT)/$*.time) s"

# Cells of the top by unit, synthesized (a run with the modules kept) and placed (the
# final DEF, by instance name and, for cells without one, by what they connect). The
# final DEF is read as it stands and not rebuilt.
TOP_UNITS_OUT     := $(HIER_OUT)/top_units
TOP_UNITS_NETLIST := $(TOP_UNITS_OUT)/wls_top.v
TOP_UNITS_DEF     ?= $(TOP_FINAL)/wls_top.def
TOP_UNITS_CPUS    ?= $(HIER_PNR_CPUS)
TOP_UNITS_THREADS ?= $(HIER_PNR_THREADS)

.PHONY: top-units
top-units: $(TOP_UNITS_NETLIST) $(call hashed,flow/scripts/unit_count.py)
	rm -f $(HIER_OUT)/top_units.txt
	taskset -c $(TOP_UNITS_CPUS) python3 flow/scripts/unit_count.py --top wls_top --netlist $(TOP_UNITS_NETLIST) --def $(TOP_UNITS_DEF) \
	  $(foreach lef,$(LEVEL_CELL_LEFS) $(SLICE_ABSTRACT_LEF),--lef $(lef)) --block wls_slice \
	  --split u_seal_track --split u_register_block --out $(HIER_OUT)/top_units.txt
	@cat $(HIER_OUT)/top_units.txt

$(TOP_UNITS_NETLIST): $(call hashed,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl tools/synth_units.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=wls_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_BLACKBOXES=wls_slice \
	SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(KIT_SLOW_LIBS) $(SLICE_ABSTRACT_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SLICE_ABSTRACT_LEF)" \
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(TOP_UNITS_THREADS) \
	taskset -c $(TOP_UNITS_CPUS) $(SYNTH) tools/synth_units.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -25 $(@D)/synth.log; exit 1; }
