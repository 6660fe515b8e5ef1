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

# Gate-level simulation from X with the kit's cell models and no timing:
# $(call simulate_gates,TOP), followed by a file list and plusargs
simulate_gates = $(SIM_TOOL) sim -nospecify --timescale 1ns/1ps --top $(1)

# Simulation of the RTL with the same bench: $(call simulate_rtl,TOP)
simulate_rtl = $(SIM_TOOL) sim --timescale 1ns/1ps --top $(1)

# Unit testbench from a file list, with a cell model library and one seed:
# $(call simulate_bench,TOP,FILE_LIST,CELL_LIBRARY,SEED)
simulate_bench = $(SIM_TOOL) sim --timescale 1ns/1ps --threads 1 --build-threads 2 --seed $(4) \
	--top $(1) -f $(2) -v $(3)
