# wls_top: synthesis, floorplan, supply grid, placement and global route. Included by
# the project Makefile after tools/tools.mk and flow/slice.mk, whose kit it shares.

TOP_OUT            ?= build/wls_top
TOP_RTL            ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC       := flow/constraints/wls_top_func.sdc
TOP_NETLIST        := $(TOP_OUT)/synth/wls_top.v
TOP_STAGE_INPUTS   := flow/scripts/rules.tcl flow/scripts/flow_util.tcl flow/scripts/top_read.tcl \
	$(TOP_FUNC_SDC)
TOP_PLACE_DENSITY  ?= 0.40

# The slices are black boxes with the committed release views of the routed slice,
# which the slice's whole run compares with the ones that its layout gives
SLICE_ABSTRACT     ?= views
SLICE_ABSTRACT_LEF := $(SLICE_ABSTRACT)/wls_slice.lef
SLICE_ABSTRACT_LIB := $(SLICE_ABSTRACT)/wls_slice_ss.lib

# Layout sessions of the top run on cores of their own
TOP_PNR_CPUS    ?= 8-11
TOP_PNR_THREADS ?= 4
$(TOP_OUT)/%: PNR_CPUS = $(TOP_PNR_CPUS)
$(TOP_OUT)/%: PNR_THREADS = $(TOP_PNR_THREADS)
$(TOP_OUT)/%: SYNTH_THREADS = $(TOP_PNR_THREADS)

top_env = FLOW_SCRIPTS=flow/scripts TOP_OUT=$(TOP_OUT) TOP_REPORTS=$(TOP_OUT)/reports \
	TOP_NETLIST=$(TOP_NETLIST) TOP_SDC=$(TOP_FUNC_SDC) TOP_PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
	SLICE_ABSTRACT_LEF=$(SLICE_ABSTRACT_LEF) SLICE_ABSTRACT_LIB=$(SLICE_ABSTRACT_LIB) \
	KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(KIT_CELL_LEFS)" KIT_SLOW_LIBS="$(KIT_SLOW_LIBS)" \
	KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_TRACKS)

.PHONY: top-synth top-floorplan top-grid top-place top-groute top-budget top-image

# Synthesis
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(call hashed,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl $(SLICE_ABSTRACT_LIB) $(SLICE_ABSTRACT_LEF))
	mkdir -p $(@D)
	SYNTH_TOP=wls_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_BLACKBOXES=wls_slice \
	SYNTH_SDC=$(TOP_FUNC_SDC) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_LIBS="$(KIT_SLOW_LIBS) $(SLICE_ABSTRACT_LIB)" \
	SYNTH_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SLICE_ABSTRACT_LEF)" \
	$(call RUN_SYNTH,$(@D))

# Floorplan: die from the slice outline, slices, spine fence, taps, blocked tracks, pins
top-floorplan: $(TOP_OUT)/2_1_floorplan.odb
$(TOP_OUT)/2_1_floorplan.odb: $(TOP_NETLIST) $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_floorplan.tcl)
	mkdir -p $(TOP_OUT)/logs $(TOP_OUT)/reports
	$(top_env) $(call RUN_PNR,flow/scripts/top_floorplan.tcl,$(TOP_OUT)/logs/2_1_floorplan.log)

# Scan flip-flops swapped in after the floorplan
$(TOP_OUT)/2_1_scan.odb: $(TOP_OUT)/2_1_floorplan.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_scan_swap.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_scan_swap.tcl,$(TOP_OUT)/logs/2_1_scan.log)

# Supply grid and bumps
top-grid: $(TOP_OUT)/2_2_grid.odb
$(TOP_OUT)/2_2_grid.odb: $(TOP_OUT)/2_1_scan.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_grid.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_grid.tcl,$(TOP_OUT)/logs/2_2_grid.log)

# Placement with timing repair
top-place: $(TOP_OUT)/3_place.odb
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_2_grid.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_place.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_place.tcl,$(TOP_OUT)/logs/3_place.log)

# Scan chains 16 to 19 stitched by location on the placed top
CHECKS_TOP_SCAN := $(TOP_OUT)/3_scan.v
$(TOP_OUT)/3_scan.odb: $(TOP_OUT)/3_place.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_scan_stitch.tcl \
		flow/scripts/top_clocks.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_scan_stitch.tcl,$(TOP_OUT)/logs/3_scan.log)

# Global route
top-groute: $(TOP_OUT)/4_groute.odb
$(TOP_OUT)/4_groute.odb: $(TOP_OUT)/3_scan.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_groute.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_groute.tcl,$(TOP_OUT)/logs/4_groute.log)

# Wires through the spine against the budget
top-budget: $(TOP_OUT)/reports/spine_budget.rpt
$(TOP_OUT)/reports/spine_budget.rpt: $(TOP_OUT)/4_groute.odb $(call hashed,flow/scripts/spine_budget.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/spine_budget.tcl,$(TOP_OUT)/logs/spine_budget.log)

# Picture of the placed top
# The committed picture doc/images/wls_top.png is this file, copied by hand after a
# placement that a run record describes.
top-image: $(TOP_OUT)/wls_top_placed.png
$(TOP_OUT)/wls_top_placed.png: $(TOP_OUT)/3_place.odb $(call hashed,flow/scripts/top_image.tcl)
	$(top_env) IMAGE_DEF=$(TOP_OUT)/3_place.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/top_image.tcl > $(TOP_OUT)/logs/image.log 2>&1

# Back end: clock trees, routing, final database and GDS, audit, sign-off
TOP_FINAL := $(TOP_OUT)/final
SLICE_ABSTRACT_FAST_LIB := $(SLICE_ABSTRACT)/wls_slice_ff.lib
SLICE_ABSTRACT_GDS := $(SLICE_FINAL)/wls_slice.gds

# Settings by stage (ps)
TOP_CTS_MAX_SKEW       ?= 25
TOP_SETUP_SLACK_MARGIN ?= 20
TOP_HOLD_SLACK_MARGIN  ?= 10

top_back_env = $(top_env) KIT_FAST_LIBS="$(KIT_FAST_LIBS)" SLICE_ABSTRACT_FAST_LIB=$(SLICE_ABSTRACT_FAST_LIB) \
	CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) SETUP_SLACK_MARGIN=$(TOP_SETUP_SLACK_MARGIN) \
	HOLD_SLACK_MARGIN=$(TOP_HOLD_SLACK_MARGIN)
TOP_BACK_INPUTS := flow/scripts/rules.tcl flow/scripts/flow_util.tcl flow/scripts/top_open_corners.tcl \
	$(TOP_FUNC_SDC)

.PHONY: top-cts top-route top-final top-audit top-audit-broken top-picture top-signoff
top-audit top-audit-broken: PNR_CPUS = $(TOP_PNR_CPUS)
top-audit top-audit-broken: PNR_THREADS = $(TOP_PNR_THREADS)

# Clock trees and scan enable tree on the stitched placement, then setup and hold
# repair at both corners
top-cts: $(TOP_OUT)/5_cts.odb
$(TOP_OUT)/5_cts.odb: $(TOP_OUT)/3_scan.odb $(call hashed,$(TOP_BACK_INPUTS) $(SLICE_ABSTRACT_FAST_LIB) \
		flow/scripts/top_cts.tcl flow/scripts/top_clocks.tcl flow/scripts/slice_clock.tcl \
		$(wildcard tools/hooks/top_cts_*.tcl) \
		tools/hooks/top_repair_settings.tcl)
	$(top_back_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_cts.tcl,$(TOP_OUT)/logs/5_cts.log)

# Global route, repair on its wires, detailed route
top-route: $(TOP_OUT)/6_route.odb
$(TOP_OUT)/6_route.odb: $(TOP_OUT)/5_cts.odb $(call hashed,$(TOP_BACK_INPUTS) flow/scripts/top_route.tcl \
		flow/scripts/slice_clock.tcl \
		$(wildcard tools/hooks/top_route_*.tcl) tools/hooks/top_repair_settings.tcl)
	$(top_back_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_route.tcl,$(TOP_OUT)/logs/6_route.log)

# Fill, final database, DEF, netlist, parasitics and GDS with the slices' own
top-final: $(TOP_FINAL)/wls_top.gds
$(TOP_FINAL)/wls_top.gds: $(TOP_OUT)/6_route.odb $(SLICE_ABSTRACT_GDS) $(call hashed,$(TOP_BACK_INPUTS) \
		flow/scripts/top_finish.tcl flow/scripts/def_to_gds.py flow/scripts/merge_gds.py)
	mkdir -p $(TOP_FINAL)
	$(top_back_env) STAGE_IN=$< TOP_FINAL=$(TOP_FINAL) KIT_RC_RULES=$(KIT_RC_RULES) \
	KIT_LAYER_MAP=$(KIT_LAYER_MAP) KIT_CELL_GDS="$(KIT_CELL_GDS)" SLICE_ABSTRACT_GDS=$(SLICE_ABSTRACT_GDS) \
	$(call RUN_PNR,flow/scripts/top_finish.tcl,$(TOP_OUT)/logs/7_final.log)

# Audit of the routed top: clock trunks on M6 and M7, nothing of ours on a blocked M7
# track, every listed cell padded
top_audit_env = FLOW_SCRIPTS=flow/scripts AUDIT_LEVEL=top \
	AUDIT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SLICE_ABSTRACT_LEF)"
top-audit: $(TOP_FINAL)/wls_top.gds $(call hashed,flow/scripts/audit.tcl)
	$(top_audit_env) AUDIT_DEF=$(TOP_FINAL)/wls_top.def \
	$(call RUN_PNR,flow/scripts/audit.tcl,$(TOP_OUT)/logs/audit.log)
	@grep '^audit:' $(TOP_OUT)/logs/audit.log

# The audit must fail on a copy of the routed top with one M7 wire moved onto the
# nearest blocked track west of it (every third track from the first)
TOP_BROKEN := $(TOP_OUT)/audit_broken/wls_top.def
top-audit-broken: $(TOP_FINAL)/wls_top.gds $(call hashed,flow/scripts/audit.tcl)
	mkdir -p $(dir $(TOP_BROKEN))
	awk '/^TRACKS X .* LAYER M7 ;/ { start = $$3; step = $$7 } \
	  /^NETS/ { nets = 1 } \
	  nets && !moved && match($$0, /NEW M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/) { \
	    split(substr($$0, RSTART, RLENGTH), word, " "); \
	    blocked = start + int((word[4] - start) / (3 * step)) * 3 * step; \
	    sub("\\( " word[4] " " word[5] " \\)", "( " blocked " " word[5] " )"); \
	    moved = 1; print "moved to the blocked track at " blocked ": " $$0 > "/dev/stderr" } \
	  { print }' $(TOP_FINAL)/wls_top.def > $(TOP_BROKEN)
	if ( $(top_audit_env) AUDIT_DEF=$(TOP_BROKEN) \
	    $(call RUN_PNR,flow/scripts/audit.tcl,$(TOP_OUT)/logs/audit_broken.log) ) > /dev/null; then \
	  echo "audit passed a layout with a wire on a blocked track"; exit 1; fi
	grep -q 'on the blocked M7 track' $(TOP_OUT)/logs/audit_broken.log
	@grep '^audit:' $(TOP_OUT)/logs/audit_broken.log

# Picture of the routed top
top-picture: doc/images/wls_top_routed.png
doc/images/wls_top_routed.png: $(TOP_FINAL)/wls_top.gds $(call hashed,flow/scripts/top_image.tcl)
	mkdir -p $(@D)
	$(top_env) IMAGE_DEF=$(TOP_FINAL)/wls_top.def IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/scripts/top_image.tcl > $(TOP_OUT)/logs/picture.log 2>&1

# Whole sign-off of the routed top, after its audit; its figures go into runs/signoff.csv
top-signoff: top-audit
	taskset -c $(SIGNOFF_CPUS) signoff run signoff/wls_top.toml --record -j $(SIGNOFF_THREADS)
