# Equivalence of the last netlist with the RTL

# The routed netlist once the flow writes one, else the placed and stitched one
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/placed.v)
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S ?= 3600
EQUIV_MACRO_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_256x256.sv
EQUIV_LIBRARIES = $(shell echo 'source flow/settings.tcl; puts [join [slow_libraries $$vt_layout]]' | $(TCLSH))
EQUIV_LIBRARY_LIST = $(shell echo 'source flow/settings.tcl; puts [join [lmap file [slow_libraries $$vt_layout] { format {"%s"} [file normalize $$file] }] {, }]' | $(TCLSH))

.PHONY: equiv equiv-selftest

# Reference from the RTL, with the memories as boxes and without the scan outputs
$(EQUIV_DIR)/in/ref.v: $(SYNTH_SOURCES) $(EQUIV_MACRO_MODELS) tools/equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top sfs $(addprefix --lib ,$(EQUIV_LIBRARIES)) \
		--blackbox fakeram_256x128 --blackbox fakeram7_256x256 --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $@ $(EQUIV_MACRO_MODELS) $(SYNTH_SOURCES)

# Netlist copy without the scan outputs
$(EQUIV_DIR)/in/netlist.v: $(EQUIV_NETLIST)
	@mkdir -p $(@D)
	perl -0pe 's/,(\s*)scan_out(\s*[,)])/$$2/; s/^(\s*)output(\s+\[\d+:0\]\s+scan_out\s*;)/$$1wire$$2/m' $< > $@
	@grep -q '^\s*wire\s\+\[[0-9]*:0\]\s\+scan_out\s*;' $@ || { echo "equiv: cannot take scan_out off $<"; rm -f $@; exit 1; }

$(EQUIV_DIR)/job.yaml: tools/equiv.yaml tools/equiv.mk
	@mkdir -p $(@D)
	sed -e 's|@LIBRARIES@|$(EQUIV_LIBRARY_LIST)|' \
		-e 's|@THREADS@|$(TOOL_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' $< > $@

# Prove the netlist in the real folder, with its inputs one folder below
# Only exit 0 passes: 1 is a difference and 2 no answer.
equiv: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v
	@echo "equiv: proving $(EQUIV_NETLIST) against the RTL, budget $(EQUIV_BUDGET_S) s"
	cd "$$(realpath $(EQUIV_DIR))" && /usr/bin/time -f "equiv: runtime %e s" $(EQUIV_TOOL) --config job.yaml 2>&1 | tee eqcheck.out | grep --line-buffered -E 'search is at work|Verdict|runtime|difference|[Ee]rror'; \
		status=$${PIPESTATUS[0]}; echo "equiv: eqcheck exit $$status"; exit $$status

# The proof must find the difference in each damaged copy of the netlist
# A case line 'invert PORT' puts an inverter between the port and its driver.
# Exit 1, a difference, passes the test; any other exit fails it.
equiv-selftest: $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/netlist.v
	@for case in tests/cases/equiv/*.txt; do \
		name=$$(basename $$case .txt); \
		port=$$(sed -n 's/^invert \([A-Za-z0-9_]*\)$$/\1/p' $$case); \
		folder=$(EQUIV_DIR)/case_$$name; \
		echo "equiv-selftest: $$case inverts $$port"; \
		if [ -z "$$port" ]; then echo "equiv-selftest: FAIL $$case holds no 'invert' line"; exit 1; fi; \
		rm -rf $$folder && mkdir -p $$folder/in && cp $(EQUIV_DIR)/job.yaml $$folder/ && \
		cp $(EQUIV_DIR)/in/ref.v $(EQUIV_DIR)/in/ref.v.boxes $$folder/in/ && \
		perl -0pe "s/\.Y\($$port\)/.Y(case_inverted)/ or die; s/\);\n/);\n wire case_inverted;\n/ or die; s/endmodule\s*\$$/ INVx1_ASAP7_75t_R case_inverter (.A(case_inverted), .Y($$port));\nendmodule\n/ or die" \
			$(EQUIV_DIR)/in/netlist.v > $$folder/in/netlist.v || { echo "equiv-selftest: FAIL cannot invert $$port"; exit 1; }; \
		(cd "$$(realpath $$folder)" && $(EQUIV_TOOL) --config job.yaml > eqcheck.out 2>&1); status=$$?; \
		grep -a "Verdict" $$folder/eqcheck.out | cut -c1-300 | sed 's/^/  /'; \
		if [ $$status -ne 1 ]; then echo "equiv-selftest: FAIL eqcheck exit $$status on $$case, expected 1"; exit 1; fi; \
	done; echo "equiv-selftest: every damaged netlist was found different"
