# Metal-only ECO rehearsal on a scratch change

ECO_REHEARSAL_BUILD ?= build/eco_rehearsal
ECO_REHEARSAL_CASE := tests/cases/eco_rehearsal
ECO_REHEARSAL_DESIGN := $(ECO_REHEARSAL_CASE)/design.json
ECO_REHEARSAL_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_REHEARSAL_DESIGN)"))["files"]))')
ECO_REHEARSAL_CHECKS ?= frozen,equiv,structure,crossings,routing,drc,lvs,parasitics,slack,electrical,clocks

.PHONY: eco-rehearsal-sim eco-rehearsal-synth eco-rehearsal-validate eco-rehearsal-signoff

eco-rehearsal-sim $(ECO_REHEARSAL_BUILD)/synth.v: TOOL_THREADS = 4

# Revision and half-wait status bit of the changed RTL, in Verilator
# The clock gate wrapper holds a kit cell, so the kit's sequential models are
# read as a library.
eco-rehearsal-sim:
	@mkdir -p $(ECO_REHEARSAL_BUILD)/sim
	printf '%s\n' $(ECO_REHEARSAL_SOURCES) tb/models/*.sv $(ECO_REHEARSAL_CASE)/half_wait_tb.sv > $(ECO_REHEARSAL_BUILD)/sim/files.f
	@echo "eco-rehearsal-sim: building the half-wait bench"
	verilator --binary --timing -j $(TOOL_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
		--x-initial unique --x-assign unique --top-module half_wait_tb -f $(ECO_REHEARSAL_BUILD)/sim/files.f \
		-v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
		-Mdir $(ECO_REHEARSAL_BUILD)/sim/obj -o half_wait_tb > $(ECO_REHEARSAL_BUILD)/sim/build.log 2>&1 \
		|| { grep -a "%Error" $(ECO_REHEARSAL_BUILD)/sim/build.log | head -20; exit 1; }
	$(ECO_REHEARSAL_BUILD)/sim/obj/half_wait_tb +verilator+rand+reset+2 | tee $(ECO_REHEARSAL_BUILD)/sim/half_wait.log

# Synthesis of the changed RTL with the release's script and settings
eco-rehearsal-synth: $(ECO_REHEARSAL_BUILD)/synth.v

$(ECO_REHEARSAL_BUILD)/synth.v: SYNTH_SOURCES := $(ECO_REHEARSAL_SOURCES)
$(ECO_REHEARSAL_BUILD)/synth.v: $(ECO_REHEARSAL_SOURCES) $(ECO_REHEARSAL_DESIGN) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,$(LANES),$@,$(ECO_REHEARSAL_BUILD)/synth) 2>&1 | tee $(ECO_REHEARSAL_BUILD)/synth.log

eco-rehearsal-validate:
	$(SIGNOFF) validate $(ECO_REHEARSAL_CASE)/sfs.toml

# Sign-off of the ECO'd layout against the resynthesized change
# The metal ECO stage writes final.def, final.gds and final.v into the same
# folder. The frozen check compares them with the base layout.
eco-rehearsal-signoff: $(ECO_REHEARSAL_BUILD)/synth.v
	@for file in final.def final.gds final.v; do \
		[ -s $(ECO_REHEARSAL_BUILD)/$$file ] || { echo "eco-rehearsal-signoff: FAIL $(ECO_REHEARSAL_BUILD)/$$file is missing, so the metal ECO has not run"; exit 1; }; \
	done
	$(SIGNOFF) run $(ECO_REHEARSAL_CASE)/sfs.toml -D build=$(ECO_REHEARSAL_BUILD) -D design=$(ECO_REHEARSAL_DESIGN) \
		--only $(ECO_REHEARSAL_CHECKS) --out $(ECO_REHEARSAL_BUILD)/signoff -j 4

.PHONY: eco-rehearsal eco-rehearsal-scan-sim eco-rehearsal-slices

# The whole rehearsal on a finished base: synthesis of the change, the metal
# ECO with the committed patch, and the checks of the patched layout
eco-rehearsal: $(ECO_REHEARSAL_BUILD)/synth.v
	$(MAKE) metal-eco ECO_BASE=$(BUILD) ECO_PATCH=$(ECO_REHEARSAL_CASE)/change.eco ECO_BUILD=$(ECO_REHEARSAL_BUILD)
	$(MAKE) -k eco-rehearsal-scan-sim eco-rehearsal-slices eco-rehearsal-signoff

# Shift every chain of the patched netlist, the added flops included
eco-rehearsal-scan-sim:
	$(TCLSH) scripts/scan_shift.tcl -netlist $(ECO_REHEARSAL_BUILD)/final.v -chains $(ECO_REHEARSAL_BUILD)/scan_chains.txt \
		-order $(ECO_REHEARSAL_BUILD)/scan_order.txt -work $(ECO_REHEARSAL_BUILD)/scan_shift \
		-simulator "$(call simulate_gates,scan_shift_bench)"

# Both slice results on the patched layout and its own extraction
eco-rehearsal-slices:
	$(MAKE) check-slices SLICES_DATABASE=$(ECO_REHEARSAL_BUILD)/final.odb SLICES_PARASITICS=$(ECO_REHEARSAL_BUILD)/final.spef \
		SLICES_WORK=$(ECO_REHEARSAL_BUILD)/slices
