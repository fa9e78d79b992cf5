# wls_slice: synthesis, floorplan and placement. Included by the project Makefile
# after tools/tools.mk; every stage writes its database and DEF into SLICE_OUT.

# Kit
FLOW_HOME     ?= /opt/orfs/flow
KIT           ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB       := $(KIT)/lib/NLDM
KIT_FLAVOURS  ?= LVT RVT
KIT_TECH_LEF  := $(KIT)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := $(foreach vt,$(KIT_FLAVOURS),$(KIT)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
KIT_SRAM_LEF  := $(KIT)/lef/fakeram_256x128.lef
KIT_SRAM_LIB  := $(KIT_LIB)/fakeram_256x128.lib
kit_libs = $(foreach vt,$(KIT_FLAVOURS),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_SLOW_LIBS := $(strip $(call kit_libs,SS) $(KIT_SRAM_LIB))
KIT_FAST_LIBS := $(strip $(call kit_libs,FF) $(KIT_SRAM_LIB))
KIT_RC        := $(KIT)/setRC.tcl
KIT_TRACKS    := $(KIT)/openRoad/make_tracks.tcl

# Design
SLICE_OUT       ?= build/wls_slice
SLICE_RTL       ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_FUNC_SDC  := flow/constraints/wls_slice_func.sdc
SLICE_SHIFT_SDC := flow/constraints/wls_slice_shift.sdc
SLICE_NETLIST   := $(SLICE_OUT)/synth/wls_slice.v
SLICE_SCRIPTS   := flow/scripts/rules.tcl flow/scripts/flow_util.tcl flow/scripts/slice_dont_use.tcl

slice_env = FLOW_SCRIPTS=flow/scripts SLICE_OUT=$(SLICE_OUT) SLICE_NETLIST=$(SLICE_NETLIST) \
	SLICE_SDC=$(SLICE_FUNC_SDC) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" \
	KIT_SRAM_LEF=$(KIT_SRAM_LEF) KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" KIT_FAST_LIBS="$(KIT_FAST_LIBS)" \
	KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS)

# Sessions of the slice keep their own cores and threads when a top target asks for
# them, since a layout repeats exactly only at the same thread count
SLICE_PNR_CPUS    ?= 0-7
SLICE_PNR_THREADS ?= 8
$(SLICE_OUT)/%: PNR_CPUS = $(SLICE_PNR_CPUS)
$(SLICE_OUT)/%: PNR_THREADS = $(SLICE_PNR_THREADS)
$(SLICE_OUT)/%: SYNTH_THREADS = $(SLICE_PNR_THREADS)

.PHONY: slice-synth slice-floorplan slice-global slice-place slice-image \
	slice-check ci-slice

# Synthesis
slice-synth: $(SLICE_NETLIST)
$(SLICE_NETLIST): $(call hashed,$(SLICE_RTL) $(SLICE_FUNC_SDC) tools/synth.tcl)
	mkdir -p $(@D)
	SYNTH_TOP=wls_slice SYNTH_SOURCES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_FUNC_SDC) \
	SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS="$(KIT_SLOW_LIBS)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)" \
	$(call RUN_SYNTH,$(@D))

# Floorplan: outline, SRAMs, pins, rule set, taps, supply grid, scan flip-flops
slice-floorplan: $(SLICE_OUT)/1_floorplan.odb
$(SLICE_OUT)/1_floorplan.odb: $(SLICE_NETLIST) $(call hashed,$(SLICE_SCRIPTS) flow/scripts/slice_floorplan.tcl \
		flow/scripts/slice_pdn.tcl flow/scripts/slice_scan_swap.tcl)
	mkdir -p $(SLICE_OUT)/logs
	$(slice_env) $(call RUN_PNR,flow/scripts/slice_floorplan.tcl,$(SLICE_OUT)/logs/1_floorplan.log)

# Global placement and scan stitching
slice-global: $(SLICE_OUT)/2_global.odb
$(SLICE_OUT)/2_global.odb: $(SLICE_OUT)/1_floorplan.odb $(call hashed,flow/scripts/slice_global.tcl $(SLICE_SCRIPTS) \
		flow/scripts/slice_scan_stitch.tcl flow/scripts/slice_open.tcl flow/scripts/slice_checks.tcl)
	$(slice_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/slice_global.tcl,$(SLICE_OUT)/logs/2_global.log)

# Repair and detailed placement
slice-place: $(SLICE_OUT)/3_place.odb
$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/2_global.odb $(call hashed,flow/scripts/slice_place.tcl $(SLICE_SCRIPTS) \
		flow/scripts/slice_open.tcl flow/scripts/slice_checks.tcl)
	$(slice_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/slice_place.tcl,$(SLICE_OUT)/logs/3_place.log)

# Floorplan and scan targets
slice-check: $(SLICE_OUT)/3_place.odb
	$(slice_env) CHECK_DB=$< CHECK_STAGE=placed \
	$(call RUN_PNR,flow/scripts/check_floorplan.tcl,$(SLICE_OUT)/logs/check_floorplan.log)

# Picture of the placed slice
slice-image: $(SLICE_OUT)/wls_slice_placed.png
$(SLICE_OUT)/wls_slice_placed.png: $(SLICE_OUT)/3_place.odb $(call hashed,flow/scripts/slice_image.tcl)
	$(slice_env) IMAGE_DEF=$(SLICE_OUT)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/slice_image.tcl > $(SLICE_OUT)/logs/image.log 2>&1

# CI: synthesis, the flow through global placement with its checks in both modes,
# the floorplan and scan targets, and equivalence of the placed netlist with the RTL
ci-slice: $(SLICE_OUT)/2_global.odb
	$(slice_env) STAGE_IN=$< SLICE_SDC=$(SLICE_SHIFT_SDC) \
	$(call RUN_PNR,flow/scripts/slice_mode_check.tcl,$(SLICE_OUT)/logs/check_shift.log)
	$(slice_env) CHECK_DB=$< CHECK_STAGE=global \
	$(call RUN_PNR,flow/scripts/check_floorplan.tcl,$(SLICE_OUT)/logs/check_global.log)
	SLICE_RTL="$(SLICE_RTL)" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" SLICE_STAGES=$(SLICE_OUT)/synth/stages \
	$(call RUN_EQUIV_SLICE,$(SLICE_OUT)/2_global.v,$(SLICE_OUT)/equiv)

# Back end: clock tree, routing, final database and GDS, views for the top, audit
KIT_TYP_LIBS := $(strip $(call kit_libs,TT) $(KIT_SRAM_LIB))
KIT_CELL_GDS := $(foreach vt,$(KIT_FLAVOURS),$(KIT)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)
KIT_LAYER_MAP := $(KIT)/KLayout/asap7.lyt
SLICE_FINAL := $(SLICE_OUT)/final

# Settings by stage (ps)
CTS_MAX_SKEW       ?= 25
SETUP_SLACK_MARGIN ?= 10
HOLD_SLACK_MARGIN  ?= 10

slice_back_env = $(slice_env) CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
	SETUP_SLACK_MARGIN=$(SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN)

.PHONY: slice-cts slice-route slice-final slice-views slice-audit slice-audit-broken slice-picture \
	slice-signoff

# Clock tree, then setup and hold repair at both corners
slice-cts: $(SLICE_OUT)/4_cts.odb
$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/3_place.odb $(call hashed,flow/scripts/slice_cts.tcl \
		flow/scripts/slice_open_corners.tcl $(SLICE_SCRIPTS) $(wildcard tools/hooks/slice_cts_*.tcl))
	$(slice_back_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/slice_cts.tcl,$(SLICE_OUT)/logs/4_cts.log)

# Global route, repair on its wires, detailed route
slice-route: $(SLICE_OUT)/5_route.odb
$(SLICE_OUT)/5_route.odb: $(SLICE_OUT)/4_cts.odb $(call hashed,flow/scripts/slice_route.tcl \
		flow/scripts/slice_open_corners.tcl $(SLICE_SCRIPTS) $(wildcard tools/hooks/slice_route_*.tcl))
	$(slice_back_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/slice_route.tcl,$(SLICE_OUT)/logs/5_route.log)

# Fill, final database, DEF, netlist, parasitics and GDS
KIT_RC_RULES := $(KIT)/rcx_patterns.rules
slice-final: $(SLICE_FINAL)/wls_slice.gds
$(SLICE_FINAL)/wls_slice.gds: $(SLICE_OUT)/5_route.odb $(call hashed,flow/scripts/slice_finish.tcl \
		flow/scripts/def_to_gds.py flow/scripts/slice_open_corners.tcl $(SLICE_SCRIPTS))
	mkdir -p $(SLICE_FINAL)
	$(slice_back_env) STAGE_IN=$< SLICE_FINAL=$(SLICE_FINAL) KIT_RC_RULES=$(KIT_RC_RULES) \
	KIT_LAYER_MAP=$(KIT_LAYER_MAP) KIT_CELL_GDS="$(KIT_CELL_GDS)" \
	$(call RUN_PNR,flow/scripts/slice_finish.tcl,$(SLICE_OUT)/logs/6_final.log)

# Views for the top from the routed slice: the LEF abstract, and one timing view per
# corner, each in a session of its own, from constraints without the driving cells
SLICE_VIEWS := $(SLICE_FINAL)/wls_slice.lef $(foreach corner,slow fast typical,$(SLICE_FINAL)/wls_slice_$(corner).lib)
slice-views: $(SLICE_VIEWS)
$(SLICE_FINAL)/wls_slice_views.sdc: $(call hashed,$(SLICE_FUNC_SDC))
	mkdir -p $(@D)
	sed '/set_driving_cell/d' $(SLICE_FUNC_SDC) > $@
$(SLICE_FINAL)/wls_slice.lef: $(SLICE_FINAL)/wls_slice.gds $(call hashed,flow/scripts/slice_views.tcl \
		tools/hooks/slice_views_lef.tcl)
	$(slice_back_env) STAGE_IN=$(SLICE_OUT)/6_final.odb SLICE_FINAL=$(SLICE_FINAL) VIEW=lef \
	$(call RUN_PNR,flow/scripts/slice_views.tcl,$(SLICE_OUT)/logs/7_view_lef.log)
$(SLICE_FINAL)/wls_slice_%.lib: $(SLICE_FINAL)/wls_slice.gds $(SLICE_FINAL)/wls_slice_views.sdc \
		$(call hashed,flow/scripts/slice_views.tcl)
	$(slice_back_env) STAGE_IN=$(SLICE_OUT)/6_final.odb SLICE_FINAL=$(SLICE_FINAL) VIEW=$* \
	KIT_TYP_LIBS="$(KIT_TYP_LIBS)" SLICE_SDC=$(SLICE_FINAL)/wls_slice_views.sdc \
	$(call RUN_PNR,flow/scripts/slice_views.tcl,$(SLICE_OUT)/logs/7_view_$*.log)

# Audit of the routed slice: clock trunks on their layers, nothing on a blocked track,
# every listed cell padded
slice_audit_env = FLOW_SCRIPTS=flow/scripts AUDIT_LEVEL=slice \
	AUDIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF)"
slice-audit: $(SLICE_FINAL)/wls_slice.gds $(call hashed,flow/scripts/audit.tcl)
	$(slice_audit_env) AUDIT_DEF=$(SLICE_FINAL)/wls_slice.def \
	$(call RUN_PNR,flow/scripts/audit.tcl,$(SLICE_OUT)/logs/audit.log)
	@grep '^audit:' $(SLICE_OUT)/logs/audit.log

# The audit must fail on a copy of the routed slice with one M6 wire moved onto the
# nearest blocked track below it (every third track from the first)
SLICE_BROKEN := $(SLICE_OUT)/audit_broken/wls_slice.def
slice-audit-broken: $(SLICE_FINAL)/wls_slice.gds $(call hashed,flow/scripts/audit.tcl)
	mkdir -p $(dir $(SLICE_BROKEN))
	awk '/^TRACKS Y .* LAYER M6 ;/ { start = $$3; step = $$7 } \
	  /^NETS/ { nets = 1 } \
	  nets && !moved && match($$0, /NEW M6 \( [0-9]+ [0-9]+ \) \( [0-9]+ \* \)/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    blocked = start + int((word[5] - start) / (3 * step)) * 3 * step; \
	    sub("\\( " word[4] " " word[5] " \\)", "( " word[4] " " blocked " )"); \
	    moved = 1; print "moved to the blocked track at " blocked ": " $$0 > "/dev/stderr" } \
	  { print }' $(SLICE_FINAL)/wls_slice.def > $(SLICE_BROKEN)
	if ( $(slice_audit_env) AUDIT_DEF=$(SLICE_BROKEN) \
	    $(call RUN_PNR,flow/scripts/audit.tcl,$(SLICE_OUT)/logs/audit_broken.log) ) > /dev/null; then \
	  echo "audit passed a layout with a wire on a blocked track"; exit 1; fi
	grep -q 'on the blocked M6 track' $(SLICE_OUT)/logs/audit_broken.log
	@grep '^audit:' $(SLICE_OUT)/logs/audit_broken.log

# Picture of the routed slice
slice-picture: doc/images/wls_slice.png
doc/images/wls_slice.png: $(SLICE_FINAL)/wls_slice.gds $(call hashed,flow/scripts/slice_image.tcl)
	mkdir -p $(@D)
	$(slice_env) IMAGE_DEF=$(SLICE_FINAL)/wls_slice.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/slice_image.tcl > $(SLICE_OUT)/logs/picture.log 2>&1

# Whole sign-off of the routed slice, after its audit; its figures go into runs/signoff.csv
slice-signoff: slice-audit slice-views
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/wls_slice.toml --record -j $(SIGNOFF_THREADS)
