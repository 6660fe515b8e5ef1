# Team tools

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Threads for synthesis and layout
TOOL_THREADS ?= 8

# Synthesis: $(call synthesize,LANES,NETLIST,REPORT_PREFIX)
synthesize = $(SYNTH_TOOL) tools/synth.tcl -lanes $(1) -threads $(TOOL_THREADS) \
	-out $(2) -report $(3) -files "$(SYNTH_SOURCES)"

# Layout stage: $(call layout_stage,SCRIPT)
layout_stage = $(PNR_TOOL) -exit -no_splash -threads $(TOOL_THREADS) $(1)
