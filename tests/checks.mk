# Own checks: four-state reset check and scan shift. Included by the project Makefile
# after tools/tools.mk and the level make files.

FLOW_HOME   ?= /opt/orfs/flow
KIT         ?= $(FLOW_HOME)/platforms/asap7
SLICE_OUT   ?= build/wls_slice
TOP_OUT     ?= build/wls_top
CHECKS_OUT  ?= build/checks

# Netlists
CHECKS_SLICE_SYNTH   ?= $(SLICE_OUT)/synth/wls_slice.v
CHECKS_SLICE_SCAN    ?= $(SLICE_OUT)/2_global.v
CHECKS_TOP_SYNTH     ?= $(TOP_OUT)/synth/wls_top.v
CHECKS_TOP_SCAN      ?= $(TOP_OUT)/3_place.v

# RTL and models
CHECKS_SLICE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
CHECKS_TOP_RTL   := $(CHECKS_SLICE_RTL) $(sort $(wildcard rtl/top/*.sv))
CHECKS_RTL_MODELS := sim/fakeram_256x128.sv sim/ICGx1_ASAP7_75t_R.sv

# Cell models: the kit has RVT models only, so the LVT and SLVT cells get renamed copies
# in the build folder, without the primitives that the RVT files already define.
CHECKS_KIT_MODELS := $(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v))
CHECKS_FLAVOURS   := $(foreach vt,L SL,$(patsubst $(KIT)/verilog/stdcell/%.v,$(CHECKS_OUT)/cells/%_$(vt).v,$(CHECKS_KIT_MODELS)))
CHECKS_GATE_MODELS = $(CHECKS_KIT_MODELS) $(CHECKS_FLAVOURS) sim/fakeram_256x128.sv

$(CHECKS_OUT)/cells/%_L.v: $(KIT)/verilog/stdcell/%.v
	mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' > $@
$(CHECKS_OUT)/cells/%_SL.v: $(KIT)/verilog/stdcell/%.v
	mkdir -p $(@D)
	awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $< \
		| sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' > $@

# $(call checks_run,NAME,RTL|GATES,TOP,PASS_WORD,FILES,PLUSARGS_FILE)
# A run passes only on exit 0 with its own PASS line, so a run that stops early fails.
define checks_run
	mkdir -p $(CHECKS_OUT)/$(1)
	printf '%s\n' $(abspath $(5)) > $(CHECKS_OUT)/$(1)/files.f
	$(if $(6),cat $(6) >> $(CHECKS_OUT)/$(1)/files.f)
	$(call RUN_SIM_$(2),$(CHECKS_OUT)/$(1)/files.f,$(3),$(CHECKS_OUT)/$(1)/sim.log) \
		|| { tail -12 $(CHECKS_OUT)/$(1)/sim.log; echo "$(1): FAIL"; exit 1; }
	grep '^$(4): PASS' $(CHECKS_OUT)/$(1)/sim.log \
		|| { echo "$(1): FAIL, no result in $(CHECKS_OUT)/$(1)/sim.log"; exit 1; }
endef

# Inputs that another stage writes must be there
checks_need = @for file in $(1); do test -s $$file || { echo "missing $$file"; exit 1; }; done

.PHONY: xcheck-slice xcheck-top scan-slice scan-top

# Four-state reset check
xcheck-slice: $(CHECKS_FLAVOURS)
	$(call checks_run,xcheck-slice-rtl,RTL,wls_slice_xcheck,xcheck,\
		$(CHECKS_SLICE_RTL) $(CHECKS_RTL_MODELS) tests/xcheck/wls_slice_xcheck.sv)
	$(call checks_need,$(CHECKS_SLICE_SYNTH))
	$(call checks_run,xcheck-slice-synth,GATES,wls_slice_xcheck,xcheck,\
		$(CHECKS_GATE_MODELS) $(CHECKS_SLICE_SYNTH) tests/xcheck/wls_slice_xcheck.sv)

# The slices in the top netlist are modelled by their own synthesized netlist
xcheck-top: $(CHECKS_FLAVOURS)
	$(call checks_run,xcheck-top-rtl,RTL,wls_top_xcheck,xcheck,\
		$(CHECKS_TOP_RTL) $(CHECKS_RTL_MODELS) tests/xcheck/wls_top_xcheck.sv)
	$(call checks_need,$(CHECKS_TOP_SYNTH) $(CHECKS_SLICE_SYNTH))
	$(call checks_run,xcheck-top-synth,GATES,wls_top_xcheck,xcheck,\
		$(CHECKS_GATE_MODELS) $(CHECKS_SLICE_SYNTH) $(CHECKS_TOP_SYNTH) tests/xcheck/wls_top_xcheck.sv)

# Scan shift: chain lengths and polarities traced from the stitched netlist
scan-slice: $(CHECKS_FLAVOURS)
	$(call checks_need,$(CHECKS_SLICE_SCAN))
	mkdir -p $(CHECKS_OUT)/scan-slice
	tclsh tests/scan/scan_chains.tcl wls_slice $(CHECKS_OUT)/scan-slice/chains.args \
		$(CHECKS_SLICE_SCAN) > $(CHECKS_OUT)/scan-slice/chains.log 2>&1 \
		|| { cat $(CHECKS_OUT)/scan-slice/chains.log; echo "scan-slice: FAIL"; exit 1; }
	cat $(CHECKS_OUT)/scan-slice/chains.log
	$(call checks_run,scan-slice,GATES,wls_slice_scan,scan,\
		$(CHECKS_GATE_MODELS) $(CHECKS_SLICE_SCAN) tests/scan/scan_shifter.sv \
		tests/scan/wls_slice_scan.sv,$(CHECKS_OUT)/scan-slice/chains.args)

scan-top: $(CHECKS_FLAVOURS)
	$(call checks_need,$(CHECKS_TOP_SCAN) $(CHECKS_SLICE_SCAN))
	mkdir -p $(CHECKS_OUT)/scan-top
	tclsh tests/scan/scan_chains.tcl wls_top $(CHECKS_OUT)/scan-top/chains.args \
		$(CHECKS_TOP_SCAN) $(CHECKS_SLICE_SCAN) > $(CHECKS_OUT)/scan-top/chains.log 2>&1 \
		|| { cat $(CHECKS_OUT)/scan-top/chains.log; echo "scan-top: FAIL"; exit 1; }
	cat $(CHECKS_OUT)/scan-top/chains.log
	$(call checks_run,scan-top,GATES,wls_top_scan,scan,\
		$(CHECKS_GATE_MODELS) $(CHECKS_SLICE_SCAN) $(CHECKS_TOP_SCAN) tests/scan/scan_shifter.sv \
		tests/scan/wls_top_scan.sv,$(CHECKS_OUT)/scan-top/chains.args)
