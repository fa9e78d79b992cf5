# Tools of the flow and their command lines. The level make files use only the
# RUN_* variables below, so a change of tool stays in this folder.

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

# Synthesis: tools/synth.tcl reads the design from the SYNTH_* environment.
# $(call RUN_SYNTH,OUTDIR)
SYNTH_THREADS ?= 8
RUN_SYNTH = SYNTH_OUT=$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
	$(SYNTH) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1

# Layout: one session per stage, pinned to its own cores. The stages source the
# hooks in tools/hooks for reports that only this layout tool gives.
# $(call RUN_PNR,SCRIPT,LOG)
PNR_THREADS ?= 8
PNR_CPUS    ?= 0-7
RUN_PNR = FLOW_HOOKS=tools/hooks taskset -c $(PNR_CPUS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -25 $(2); exit 1; }

# Equivalence of a slice netlist with the RTL.
# $(call RUN_EQUIV_SLICE,NETLIST,WORKDIR)
EQUIV_THREADS ?= 8
RUN_EQUIV_SLICE = EQUIV_THREADS=$(EQUIV_THREADS) tools/equiv_slice.sh $(1) $(2)

# ----------------------------------------------------------------------------
# Simulator runs of the project's own checks (tests/checks.mk)
# $(call RUN_SIM_RTL,FILE_LIST,TOP,LOG) and $(call RUN_SIM_GATES,FILE_LIST,TOP,LOG)
# The design's assertions are left out: from an unknown start they fire before the
# reset reaches them, and the testbench checks them.
# Pinned to cores of their own, so that they run beside the layout and sign-off runs
SIM_CPUS    ?= 12-14
SIM_THREADS ?= 3
SIM_OPTIONS = --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	--no-assert --timescale 1ns/1ps
RUN_SIM_RTL   = taskset -c $(SIM_CPUS) $(SIM) sim $(SIM_OPTIONS) -f $(1) --top $(2) > $(3) 2>&1
RUN_SIM_GATES = taskset -c $(SIM_CPUS) $(SIM) sim $(SIM_OPTIONS) -nospecify -f $(1) --top $(2) > $(3) 2>&1
