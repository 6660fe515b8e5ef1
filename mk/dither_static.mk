# Release 1.3: the static dither change, made in the metal layers of the 1.2 base

DITHER := eco/dither_static
DITHER_BUILD ?= build/dither_static
DITHER_SRC := $(DITHER_BUILD)/src
DITHER_LAYOUT := $(DITHER_BUILD)/layout
DITHER_DESIGN := $(DITHER)/design.json
DITHER_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DITHER_DESIGN)"))["files"]))')

.PHONY: dither-sources dither-synth

# Copy the frozen RTL and bench, then apply the change's patches to the copy
dither-sources: $(DITHER_SRC)/patched

$(DITHER_SRC)/patched: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(DITHER)/rtl.patch $(wildcard $(DITHER)/bench.patch)
	rm -rf $(DITHER_SRC)
	mkdir -p $(DITHER_SRC)
	cp -r rtl tb $(DITHER_SRC)/
	patch -d $(DITHER_SRC) -p1 --no-backup-if-mismatch < $(DITHER)/rtl.patch
	if [ -f $(DITHER)/bench.patch ]; then patch -d $(DITHER_SRC) -p1 --no-backup-if-mismatch < $(DITHER)/bench.patch; fi
	touch $@

$(DITHER_SOURCES): $(DITHER_SRC)/patched ;

# Synthesize the changed RTL with the release's script and settings
# The netlist is the reference of the equivalence checks on the patched layout.
dither-synth: $(DITHER_LAYOUT)/synth.v

# The flow's own synthesis rule names the same file in sub-makes run with
# BUILD set to the patched layout, so this rule stands only outside them.
ifneq ($(BUILD),$(DITHER_LAYOUT))
$(DITHER_LAYOUT)/synth.v: SYNTH_SOURCES := $(DITHER_SOURCES)
$(DITHER_LAYOUT)/synth.v: $(DITHER_SRC)/patched $(DITHER_DESIGN) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,$(LANES),$@,$(DITHER_LAYOUT)/synth) 2>&1 | tee $(DITHER_LAYOUT)/synth.log
endif

# ---------------------------------------------------------------------------
# The 1.2 base, rebuilt from its own commit
# ---------------------------------------------------------------------------

DITHER_BASE_COMMIT := $(shell sed -n 's/^commit //p' $(DITHER)/base.txt)
DITHER_BASE_SHA := $(shell sed -n 's/^sfs.def //p' $(DITHER)/base.txt)
DITHER_BASE_CHECKOUT := $(DITHER_BUILD)/base
DITHER_BASE ?= $(DITHER_BASE_CHECKOUT)/build/flow

.PHONY: dither-base dither-base-same

# Clone the base's commit and build its layout there with its own Makefile
# The base's make gets none of this make's settings, so that its layout and
# GDS headers are those of its commit.
dither-base:
	@git cat-file -e $(DITHER_BASE_COMMIT)^{commit} 2>/dev/null || { echo "dither-base: FAIL this clone cannot reach commit $(DITHER_BASE_COMMIT) of the 1.2 base; clone the project with its history"; exit 1; }
	rm -rf $(DITHER_BASE_CHECKOUT)
	git clone -q --no-checkout . $(DITHER_BASE_CHECKOUT)
	git -C $(DITHER_BASE_CHECKOUT) checkout -q $(DITHER_BASE_COMMIT)
	@echo "dither-base: building the layout of $(DITHER_BASE_COMMIT) in $(DITHER_BASE_CHECKOUT)"
	env -u SOURCE_DATE_EPOCH -u FLOW_BUILD -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(DITHER_BASE_CHECKOUT) gds
	$(MAKE) dither-base-same

# The base must be release 1.2's layout bit for bit
dither-base-same:
	@test -s $(DITHER_BASE)/final.def || { echo "dither-base-same: FAIL $(DITHER_BASE)/final.def is missing"; exit 1; }
	@actual=$$(sha256sum $(DITHER_BASE)/final.def | cut -d' ' -f1); \
	if [ "$$actual" != "$(DITHER_BASE_SHA)" ]; then \
		echo "dither-base-same: FAIL $(DITHER_BASE)/final.def has SHA-256 $$actual, but release 1.2's sfs.def has $(DITHER_BASE_SHA)"; exit 1; \
	fi; echo "dither-base-same: $(DITHER_BASE)/final.def is release 1.2's sfs.def (SHA-256 $$actual)"

# ---------------------------------------------------------------------------
# The patched layout and its checks
# ---------------------------------------------------------------------------

DITHER_SIGNOFF := build/signoff/sfs
DITHER_KEEP := $(foreach file,final.odb final.def final.v final.spef final.gds synth.v scan_chains.txt scan_order.txt spares.txt slices.def,-o $(DITHER_LAYOUT)/$(file))

.PHONY: dither-layout dither-views dither-picture dither-signoff-command dither-own-checks
.PHONY: dither-check-flow dither-scan-sim dither-four-state dither-check-slvt dither-equiv dither-check-slices
.PHONY: dither-check-spares dither-lane-gate dither-check-floorplan dither-check-top

# Apply the patch to the base, merge the GDS and draw the layout
# The slice floorplan is the base's, since the patch moves no cell.
dither-layout: $(DITHER_LAYOUT)/synth.v
	@test -s $(DITHER_BASE)/final.odb || { echo "dither-layout: FAIL no base layout in $(DITHER_BASE); make dither-base first"; exit 1; }
	$(MAKE) metal-eco ECO_BASE=$(DITHER_BASE) ECO_PATCH=$(DITHER)/change.eco ECO_BUILD=$(DITHER_LAYOUT)
	cp $(DITHER_BASE)/slices.def $(DITHER_LAYOUT)/slices.def
	$(MAKE) picture-final BUILD=$(DITHER_LAYOUT) $(DITHER_KEEP)

# Hand-off views of the patched layout
dither-views:
	$(MAKE) views BUILD=$(DITHER_LAYOUT) $(DITHER_KEEP)

# Whole sign-off of the patched layout against the resynthesized change
dither-signoff-command:
	$(SIGNOFF) run $(DITHER)/sfs.toml -D base=$(DITHER_BASE) -j 4 $(SIGNOFF_ARGS)

# The project's own checks on the database that sign-off judged
dither-own-checks:
	$(MAKE) -k dither-check-flow dither-scan-sim dither-four-state dither-check-slvt dither-equiv dither-check-slices \
		dither-check-spares dither-lane-gate dither-check-floorplan dither-check-top

# Final stage report of the base's flow
# The patch's own figures are in metal_eco.rpt, judged by sign-off.
dither-check-flow:
	$(TCLSH) scripts/check_flow.tcl $(DITHER_BASE)/final.log signoff/pending

# Shift every chain of the patched netlist, the added flops included
dither-scan-sim:
	$(TCLSH) scripts/scan_shift.tcl -netlist $(DITHER_LAYOUT)/final.v -chains $(DITHER_LAYOUT)/scan_chains.txt \
		-order $(DITHER_LAYOUT)/scan_order.txt -work $(DITHER_LAYOUT)/scan_shift \
		-simulator "$(call simulate_gates,scan_shift_bench)"

# Reset from X on the changed RTL and its synthesized netlist
dither-four-state: $(DITHER_LAYOUT)/synth.v
	$(TCLSH) scripts/four_state.tcl -rtl $(DITHER_DESIGN) -work $(DITHER_LAYOUT)/four_state_rtl -simulator "$(call simulate_rtl,four_state_bench)"
	$(TCLSH) scripts/four_state.tcl -netlist $(DITHER_LAYOUT)/synth.v -work $(DITHER_LAYOUT)/four_state_synth -simulator "$(call simulate_gates,four_state_bench)"

dither-check-slvt:
	$(TCLSH) scripts/check_slvt.tcl $(DITHER_LAYOUT)/final.v

# Prove the patched netlist equal to the changed RTL
# The copy that the checker reads names each spare flop after the register
# that the patch builds with it. The names only guide the pairing of
# registers, which is proved all the same; without them the search had not
# ended after 15 minutes, against 2 with them.
dither-equiv: $(DITHER_SRC)/patched
	@mkdir -p $(DITHER_LAYOUT)/equiv_names
	python3 scripts/name_patch_flops.py $(DITHER)/change.eco $(DITHER_LAYOUT)/final.v $(DITHER_LAYOUT)/equiv_names/final.v
	$(MAKE) equiv BUILD=$(DITHER_LAYOUT) SYNTH_SOURCES="$(DITHER_SOURCES)" EQUIV_NETLIST=$(DITHER_LAYOUT)/equiv_names/final.v \
		$(DITHER_KEEP)

# Both slice results on sign-off's DEF and slow-corner extraction
dither-check-slices:
	$(MAKE) check-slices SLICES_DATABASE=$(DITHER_SIGNOFF)/layout/final.def SLICES_PARASITICS=$(DITHER_SIGNOFF)/parasitics/SS.spef \
		SLICES_WORK=$(DITHER_LAYOUT)/slices

# The patch's spares wired, every other spare as planned
dither-check-spares:
	python3 scripts/check_spares.py $(DITHER_LAYOUT)/final.def $(DITHER_LAYOUT)/spares.txt --used $(DITHER)/change.eco

dither-lane-gate: $(DITHER_SRC)/patched
	scripts/lane_gate.sh --work $(DITHER_LAYOUT)/lane_gate --jobs 4 --design $(DITHER_DESIGN) $(LANE_GATE_TESTS)

dither-check-floorplan:
	$(TCLSH) scripts/check_floorplan.tcl -def $(DITHER_LAYOUT)/final.def -settings flow/settings.tcl

# Boundary timing at the top through the patched layout's models
dither-check-top:
	$(MAKE) check-top check-top-selftest BUILD=$(DITHER_LAYOUT) TOP_VIEWS=$(DITHER_LAYOUT)/views TOP_WORK=$(DITHER_LAYOUT)/top $(DITHER_KEEP)

# ---------------------------------------------------------------------------
# Sign-off and release of 1.3
# ---------------------------------------------------------------------------

.PHONY: dither-signoff dither-release dither-ci

# The base from its commit, the patch, the whole sign-off and the own checks
dither-signoff:
	$(MAKE) dither-base
	$(MAKE) dither-layout
	$(MAKE) dither-views
	$(MAKE) dither-signoff-command
	$(MAKE) dither-own-checks

# The same from an empty build folder, with the release bars
dither-release:
	@if [ -n "$$(ls -A build 2>/dev/null)" ]; then echo "release: FAIL build/ is not empty; a release starts from an empty build folder"; exit 1; fi
	$(MAKE) dither-base
	$(MAKE) dither-layout
	$(MAKE) dither-views
	$(MAKE) dither-signoff-command SIGNOFF_ARGS=--release
	$(MAKE) dither-own-checks

# Continuous integration of the release path on the fresh layout
# The frozen flow must give the 1.2 base bit for bit; the patch is then
# applied to it and checked without the whole sign-off.
DITHER_CI_CHECKS ?= lock,design,bench,coverage,mutants,frozen

dither-ci: gds
	$(MAKE) dither-base-same DITHER_BASE=$(BUILD)
	$(MAKE) dither-layout DITHER_BASE=$(BUILD)
	$(SIGNOFF) run $(DITHER)/sfs.toml -D base=$(BUILD) --only $(DITHER_CI_CHECKS) --out build/signoff_dither -j 8
	$(MAKE) dither-equiv dither-scan-sim dither-check-slvt dither-check-spares dither-lane-gate

# Copy the patched layout's picture into the documents, as a step of its own
# The placement picture stays release 1.2's, whose placement the patch keeps.
.PHONY: dither-pictures
dither-pictures:
	@mkdir -p doc/images
	cp $(DITHER_LAYOUT)/images/sfs_final.png doc/images/
