# Hand-off views of both routed levels into one folder, with a manifest. Included by
# the project Makefile after the level make files, whose final databases it reads.

HANDOFF_OUT ?= build/handoff
HANDOFF_PNR_CPUS    ?= 0-7
HANDOFF_PNR_THREADS ?= 4

# $(call handoff_origin,FROM[,FILE]): notes the make target that made FILE (default $@)
# and what it came from, for the manifest
handoff_file = $(patsubst $(HANDOFF_OUT)/%,%,$(if $(2),$(2),$@))
handoff_origin = mkdir -p $(dir $(HANDOFF_OUT)/.origin/$(handoff_file)) && \
	printf 'make %s\t%s\n' '$(HANDOFF_OUT)/$(handoff_file)' '$(1)' > $(HANDOFF_OUT)/.origin/$(handoff_file)

.SECONDEXPANSION:

handoff_env = FLOW_SCRIPTS=flow/scripts HANDOFF_OUT=$(HANDOFF_OUT) \
	KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_FAST_LIBS="$(KIT_FAST_LIBS)" KIT_TYP_LIBS="$(KIT_TYP_LIBS)" \
	HANDOFF_SLICE_VIEWS=$(SLICE_FINAL)
handoff_top_env = $(handoff_env) HANDOFF_LEVEL=wls_top HANDOFF_DB=$(TOP_OUT)/7_final.odb \
	HANDOFF_SPEF=$(TOP_FINAL)/wls_top.spef
handoff_slice_env = $(handoff_env) HANDOFF_LEVEL=wls_slice HANDOFF_DB=$(SLICE_OUT)/6_final.odb \
	HANDOFF_SPEF=$(SLICE_FINAL)/wls_slice.spef

HANDOFF_LEVELS  := wls_slice wls_top
HANDOFF_CORNERS := ss ff tt
HANDOFF_MODES   := func shift
HANDOFF_FILES := \
	$(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_OUT)/gds/$(level).gds $(HANDOFF_OUT)/lef/$(level).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/lib/$(level)_$(corner).lib) \
	  $(HANDOFF_OUT)/netlist/$(level).v $(HANDOFF_OUT)/netlist/$(level)_physical.v \
	  $(HANDOFF_OUT)/spef/$(level).spef $(HANDOFF_OUT)/reports/$(level)_pins.txt \
	  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/sdc/$(level)_$(mode).sdc))
handoff_views = flow/scripts/handoff_views.tcl flow/scripts/flow_util.tcl

$(HANDOFF_OUT)/%: PNR_CPUS = $(HANDOFF_PNR_CPUS)
$(HANDOFF_OUT)/%: PNR_THREADS = $(HANDOFF_PNR_THREADS)

.PHONY: handoff
handoff: $(HANDOFF_OUT)/MANIFEST.tsv
	@cat $<

$(HANDOFF_OUT)/MANIFEST.tsv: $(HANDOFF_FILES) $(call hashed,flow/scripts/handoff_manifest.py)
	python3 flow/scripts/handoff_manifest.py --folder $(HANDOFF_OUT) --out $@

# Layouts, as built
$(HANDOFF_OUT)/gds/wls_top.gds: $(TOP_FINAL)/wls_top.gds
	mkdir -p $(@D) && cp $< $@ && $(call handoff_origin,top-final: routed top merged with the slice and cell layouts)
$(HANDOFF_OUT)/gds/wls_slice.gds: $(SLICE_FINAL)/wls_slice.gds
	mkdir -p $(@D) && cp $< $@ && $(call handoff_origin,slice-final: routed slice with the cell and SRAM layouts)

# Abstracts: the slice's is the view the top was built with
$(HANDOFF_OUT)/lef/wls_slice.lef: $(SLICE_FINAL)/wls_slice.lef
	mkdir -p $(@D) && cp $< $@ && $(call handoff_origin,slice-views: abstract of the routed slice)
$(HANDOFF_OUT)/lef/wls_top.lef: $(TOP_FINAL)/wls_top.gds $(SLICE_FINAL)/wls_slice.gds \
		$(call hashed,$(handoff_views) flow/scripts/rules.tcl)
	mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_top_env) HANDOFF_VIEW=lef HANDOFF_BUMPS=$(TOP_OUT)/bumps.toml \
	HANDOFF_SLICE_DEF=$(SLICE_FINAL)/wls_slice.def \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_top_lef.log)
	$(call handoff_origin,top-final: abstract of the routed top by flow/scripts/handoff_views.tcl)

# Timing models, one corner a session, from constraints without driving cells
$(HANDOFF_OUT)/lib/wls_slice_%.lib: $(SLICE_FINAL)/wls_slice_$$(slice_corner_$$*).lib
	mkdir -p $(@D) && cp $< $@ && $(call handoff_origin,slice-views: timing model of the routed slice)
slice_corner_ss := slow
slice_corner_ff := fast
slice_corner_tt := typical

$(HANDOFF_OUT)/work/wls_top_views.sdc: $(call hashed,$(TOP_FUNC_SDC))
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(TOP_FUNC_SDC) > $@
$(HANDOFF_OUT)/lib/wls_top_%.lib: $(TOP_FINAL)/wls_top.gds $(HANDOFF_OUT)/work/wls_top_views.sdc \
		$(SLICE_FINAL)/wls_slice_$$(slice_corner_$$*).lib $(call hashed,$(handoff_views))
	mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_top_env) HANDOFF_VIEW=lib HANDOFF_CORNER=$(slice_corner_$*) HANDOFF_SDC=$(HANDOFF_OUT)/work/wls_top_views.sdc \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_top_lib_$*.log)
	$(call handoff_origin,top-final: timing model of the routed top with the slice timing models by flow/scripts/handoff_views.tcl)

# Netlists: logic cells only as the final stage wrote them, and with taps and fill
$(HANDOFF_OUT)/netlist/wls_top.v: $(TOP_FINAL)/wls_top.gds
	mkdir -p $(@D) && cp $(TOP_FINAL)/wls_top.v $@ && $(call handoff_origin,top-final: netlist without taps and fill)
$(HANDOFF_OUT)/netlist/wls_slice.v: $(SLICE_FINAL)/wls_slice.gds
	mkdir -p $(@D) && cp $(SLICE_FINAL)/wls_slice.v $@ && $(call handoff_origin,slice-final: netlist without taps and fill)
$(HANDOFF_OUT)/netlist/wls_top_physical.v $(HANDOFF_OUT)/reports/wls_top_pins.txt &: \
		$(TOP_FINAL)/wls_top.gds $(call hashed,$(handoff_views))
	mkdir -p $(HANDOFF_OUT)/netlist $(HANDOFF_OUT)/reports $(HANDOFF_OUT)/logs
	$(handoff_top_env) HANDOFF_VIEW=netlist \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_top_netlist.log)
	$(call handoff_origin,top-final: netlist with taps and fill by flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/netlist/wls_top_physical.v)
	$(call handoff_origin,top-final: signal pins by edge and layer by flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/reports/wls_top_pins.txt)
$(HANDOFF_OUT)/netlist/wls_slice_physical.v $(HANDOFF_OUT)/reports/wls_slice_pins.txt &: \
		$(SLICE_FINAL)/wls_slice.gds $(call hashed,$(handoff_views))
	mkdir -p $(HANDOFF_OUT)/netlist $(HANDOFF_OUT)/reports $(HANDOFF_OUT)/logs
	$(handoff_slice_env) HANDOFF_VIEW=netlist \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_slice_netlist.log)
	$(call handoff_origin,slice-final: netlist with taps and fill by flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/netlist/wls_slice_physical.v)
	$(call handoff_origin,slice-final: signal pins by edge and layer by flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/reports/wls_slice_pins.txt)

# Parasitics: the kit has one set of RC rules, so one extraction serves every corner
$(HANDOFF_OUT)/spef/wls_top.spef: $(TOP_FINAL)/wls_top.gds
	mkdir -p $(@D) && cp $(TOP_FINAL)/wls_top.spef $@ && $(call handoff_origin,top-final: extraction of the routed top)
$(HANDOFF_OUT)/spef/wls_slice.spef: $(SLICE_FINAL)/wls_slice.gds
	mkdir -p $(@D) && cp $(SLICE_FINAL)/wls_slice.spef $@ && $(call handoff_origin,slice-final: extraction of the routed slice)

# Constraints of each mode as read on the final layout
$(HANDOFF_OUT)/sdc/wls_top_%.sdc: $(TOP_FINAL)/wls_top.gds flow/constraints/wls_top_%.sdc \
		$(call hashed,$(handoff_views) flow/constraints/wls_top_$$*.sdc)
	mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_top_env) HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_SDC=flow/constraints/wls_top_$*.sdc \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_top_sdc_$*.log)
	$(call handoff_origin,top-final: flow/constraints/wls_top_$*.sdc as read on the routed top by flow/scripts/handoff_views.tcl)
$(HANDOFF_OUT)/sdc/wls_slice_%.sdc: $(SLICE_FINAL)/wls_slice.gds flow/constraints/wls_slice_%.sdc \
		$(call hashed,$(handoff_views) flow/constraints/wls_slice_$$*.sdc)
	mkdir -p $(@D) $(HANDOFF_OUT)/logs
	$(handoff_slice_env) HANDOFF_VIEW=sdc HANDOFF_MODE=$* HANDOFF_SDC=flow/constraints/wls_slice_$*.sdc \
	$(call RUN_PNR,flow/scripts/handoff_views.tcl,$(HANDOFF_OUT)/logs/wls_slice_sdc_$*.log)
	$(call handoff_origin,slice-final: flow/constraints/wls_slice_$*.sdc as read on the routed slice by flow/scripts/handoff_views.tcl)

# Chip route trial on the top's abstract: nets over the top on the open M7 tracks and
# to pins on each edge. Outside make signoff, since its last result is a listed miss.
CHIP_TRIAL_OUT ?= build/chip_trial
.PHONY: chip-trial
chip-trial: PNR_CPUS = $(HANDOFF_PNR_CPUS)
chip-trial: PNR_THREADS = $(HANDOFF_PNR_THREADS)
chip-trial: $(HANDOFF_OUT)/lef/wls_top.lef
	mkdir -p $(CHIP_TRIAL_OUT)
	CHIP_TRIAL_LEF=$(HANDOFF_OUT)/lef/wls_top.lef CHIP_TRIAL_OUT=$(CHIP_TRIAL_OUT) \
	$(call RUN_PNR,tests/chip_trial/chip_trial.tcl,$(CHIP_TRIAL_OUT)/run.log)
	@cat $(CHIP_TRIAL_OUT)/chip_trial.rpt
