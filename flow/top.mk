# wls_top: synthesis, floorplan, supply grid, placement and global route. Included by
# the project Makefile after tools/tools.mk and flow/slice.mk, whose kit it shares.

TOP_OUT            ?= build/wls_top
TOP_RTL            ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_FUNC_SDC       := flow/constraints/wls_top_func.sdc
TOP_NETLIST        := $(TOP_OUT)/synth/wls_top.v
TOP_STAGE_INPUTS   := flow/scripts/rules.tcl flow/scripts/flow_util.tcl flow/scripts/top_read.tcl \
	$(TOP_FUNC_SDC)
TOP_PLACE_DENSITY  ?= 0.40

# The slices are black boxes with the routed slice's LEF and slow Liberty
SLICE_ABSTRACT     ?= build/wls_slice/final
SLICE_ABSTRACT_LEF := $(SLICE_ABSTRACT)/wls_slice.lef
SLICE_ABSTRACT_LIB := $(SLICE_ABSTRACT)/wls_slice_slow.lib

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
$(TOP_NETLIST): $(call hashed,$(TOP_RTL) $(TOP_FUNC_SDC) tools/synth.tcl) $(SLICE_ABSTRACT_LIB) $(SLICE_ABSTRACT_LEF)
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

# Supply grid and bumps
top-grid: $(TOP_OUT)/2_2_grid.odb
$(TOP_OUT)/2_2_grid.odb: $(TOP_OUT)/2_1_floorplan.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_grid.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_grid.tcl,$(TOP_OUT)/logs/2_2_grid.log)

# Placement with timing repair
top-place: $(TOP_OUT)/3_place.odb
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_2_grid.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_place.tcl)
	$(top_env) STAGE_IN=$< $(call RUN_PNR,flow/scripts/top_place.tcl,$(TOP_OUT)/logs/3_place.log)

# Global route
top-groute: $(TOP_OUT)/4_groute.odb
$(TOP_OUT)/4_groute.odb: $(TOP_OUT)/3_place.odb $(call hashed,$(TOP_STAGE_INPUTS) flow/scripts/top_groute.tcl)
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
