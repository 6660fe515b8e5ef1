# Shungite-SFS build

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD ?= build/flow
export FLOW_BUILD := $(BUILD)
LANES ?= 24
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := $(wildcard constraints/*.sdc)
SETTINGS := flow/settings.tcl flow/common.tcl
PIN_PLACES := flow/pin_places.txt
OPENROAD ?= openroad
TCLSH ?= tclsh

# Time each step and show the scripts' progress lines
TIME = /usr/bin/time -f "runtime: %e s" -o $(BUILD)/$(1).runtime
PROGRESS = awk '/^[a-z]+: |ERROR|^Error/ { print; fflush() }'

.PHONY: all flow synth synth-lanes16 floorplan place picture picture-final check-floorplan check-floorplan-selftest clean-flow
.DELETE_ON_ERROR:

all: flow

flow: synth floorplan place check-floorplan

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(SYNTH_SOURCES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
	@mkdir -p $(BUILD)
	$(call TIME,synth) $(call synthesize,$(LANES),$@,$(BUILD)/synth) 2>&1 | tee $(BUILD)/synth.log

synth-lanes16: $(BUILD)/lanes16/synth.v

$(BUILD)/lanes16/synth.v: $(SYNTH_SOURCES) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
	@mkdir -p $(BUILD)/lanes16
	$(call TIME,synth16) $(call synthesize,16,$@,$(BUILD)/lanes16/synth) 2>&1 | tee $(BUILD)/lanes16/synth.log

# Floorplan, macros, pins, taps, grid, scan swap and slices
floorplan: $(BUILD)/slices.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v flow/floorplan.tcl $(SETTINGS) $(CONSTRAINTS)
	$(call TIME,floorplan) $(call layout_stage,flow/floorplan.tcl) 2>&1 | tee $(BUILD)/floorplan.log | $(PROGRESS)

$(BUILD)/macros.odb: $(BUILD)/floorplan.odb
$(BUILD)/pins.odb: $(BUILD)/macros.odb $(PIN_PLACES)
$(BUILD)/taps.odb: $(BUILD)/pins.odb
$(BUILD)/pdn.odb: $(BUILD)/taps.odb
$(BUILD)/scan.odb: $(BUILD)/pdn.odb
$(BUILD)/slices.odb: $(BUILD)/scan.odb

$(BUILD)/%.odb: flow/%.tcl $(SETTINGS)
	$(call TIME,$*) $(call layout_stage,flow/$*.tcl) 2>&1 | tee $(BUILD)/$*.log | $(PROGRESS)

# Global placement, scan stitching, spare cells and detailed placement
place: $(BUILD)/placed.odb $(BUILD)/images/sfs_placed.png

$(BUILD)/global_place.odb: $(BUILD)/slices.odb
$(BUILD)/stitch.odb: $(BUILD)/global_place.odb

$(BUILD)/spares.odb: $(BUILD)/stitch.odb

$(BUILD)/placed.odb: $(BUILD)/spares.odb flow/place.tcl flow/timing.tcl $(SETTINGS)
	$(call TIME,place) $(call layout_stage,flow/place.tcl) 2>&1 | tee $(BUILD)/place.log | $(PROGRESS)

$(BUILD)/placed.def $(BUILD)/placed.v: $(BUILD)/placed.odb ;
$(BUILD)/scan_chains.txt $(BUILD)/scan_order.txt: $(BUILD)/stitch.odb ;

# Layout pictures, drawn by OpenROAD from the DEF into the build folder
picture: $(BUILD)/images/sfs_placed.png

$(BUILD)/images/sfs_placed.png: $(BUILD)/placed.odb flow/picture.tcl
	@mkdir -p $(BUILD)/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log | $(PROGRESS)

picture-final: $(BUILD)/images/sfs_final.png

$(BUILD)/images/sfs_final.png: $(BUILD)/final.odb flow/picture.tcl
	@mkdir -p $(BUILD)/images
	PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl 2>&1 | tee $(BUILD)/picture_final.log | $(PROGRESS)

# Copy both pictures into the documents, as a step of its own, so that a
# build never changes the checkout
.PHONY: pictures
pictures: $(BUILD)/images/sfs_placed.png $(BUILD)/images/sfs_final.png
	@mkdir -p doc/images
	cp $^ doc/images/

# Floorplan and scan target check
check-floorplan: $(BUILD)/placed.odb
	$(TCLSH) scripts/check_floorplan.tcl -def $(BUILD)/placed.def -settings flow/settings.tcl

# The check must pass the placed design and fail each damaged copy of it
check-floorplan-selftest: $(BUILD)/placed.odb
	$(TCLSH) scripts/check_floorplan_selftest.tcl -def $(BUILD)/placed.def -settings flow/settings.tcl -cases tests/cases/floorplan

clean-flow:
	rm -rf $(BUILD)

# ---------------------------------------------------------------------------
# Scan, reset and netlist checks
# ---------------------------------------------------------------------------

include tools/equiv.mk

SCAN_NETLIST ?= $(firstword $(wildcard $(BUILD)/final.v) $(BUILD)/placed.v)
SLVT_NETLIST ?= $(SCAN_NETLIST)

.PHONY: scan-sim scan-sim-selftest four-state four-state-selftest check-slvt check-slvt-selftest

# Shift a pattern through every chain of the last netlist
scan-sim: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(BUILD)/scan_order.txt
	$(TCLSH) scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -chains $(BUILD)/scan_chains.txt \
		-order $(BUILD)/scan_order.txt -work $(BUILD)/scan_shift -simulator "$(call simulate_gates,scan_shift_bench)"

# The shift test must fail each broken copy of the netlist
scan-sim-selftest: $(SCAN_NETLIST) $(BUILD)/scan_chains.txt $(BUILD)/scan_order.txt
	@for case in tests/cases/scan_shift/*.txt; do \
		name=$$(basename $$case .txt); \
		echo "scan-sim-selftest: $$case"; \
		if $(TCLSH) scripts/scan_shift.tcl -netlist $(SCAN_NETLIST) -chains $(BUILD)/scan_chains.txt \
			-order $(BUILD)/scan_order.txt -work $(BUILD)/scan_shift_$$name -break $$case \
			-simulator "$(call simulate_gates,scan_shift_bench)" > $(BUILD)/scan_shift_$$name.log 2>&1; then \
			echo "scan-sim-selftest: FAIL the shift test passed $$case"; exit 1; \
		fi; \
		grep "FAIL" $(BUILD)/scan_shift_$$name.log | sed 's/^/  /'; \
	done; echo "scan-sim-selftest: every broken netlist failed"

# Reset from X and check the control outputs, on the RTL and the synthesized netlist
four-state: $(BUILD)/synth.v
	$(TCLSH) scripts/four_state.tcl -rtl design.json -work $(BUILD)/four_state_rtl -simulator "$(call simulate_rtl,four_state_bench)"
	$(TCLSH) scripts/four_state.tcl -netlist $(BUILD)/synth.v -work $(BUILD)/four_state_synth -simulator "$(call simulate_gates,four_state_bench)"

# The four-state test must fail each damaged copy of the netlist
four-state-selftest: $(BUILD)/synth.v
	@for case in tests/cases/four_state/*.txt; do \
		name=$$(basename $$case .txt); \
		echo "four-state-selftest: $$case"; \
		if $(TCLSH) scripts/four_state.tcl -netlist $(BUILD)/synth.v -work $(BUILD)/four_state_$$name -break $$case \
			-simulator "$(call simulate_gates,four_state_bench)" > $(BUILD)/four_state_$$name.log 2>&1; then \
			echo "four-state-selftest: FAIL the four-state test passed $$case"; exit 1; \
		fi; \
		grep "FAIL" $(BUILD)/four_state_$$name.log | head -5 | sed 's/^/  /'; \
	done; echo "four-state-selftest: every damaged netlist failed"

# Share of SLVT cells in the last netlist
check-slvt: $(SLVT_NETLIST)
	$(TCLSH) scripts/check_slvt.tcl $(SLVT_NETLIST)

# The share check must fail each netlist over the limit
check-slvt-selftest:
	@for case in tests/cases/check_slvt/*; do \
		echo "check-slvt-selftest: $$case"; \
		if $(TCLSH) scripts/check_slvt.tcl $$case > $(BUILD)/check_slvt_case.log 2>&1; then \
			echo "check-slvt-selftest: FAIL the share check passed $$case"; exit 1; \
		fi; \
		grep "FAIL" $(BUILD)/check_slvt_case.log | sed 's/^/  /'; \
	done; echo "check-slvt-selftest: every case failed"

# ---------------------------------------------------------------------------
# Clock trees, routing, ECO, finish and GDS
# ---------------------------------------------------------------------------

KLAYOUT ?= klayout
BACKEND_SETTINGS := $(SETTINGS) flow/timing.tcl flow/extract.tcl $(wildcard tools/hooks/*.tcl)

# Time each stage with its peak memory, and show the stage reports
STAGE_TIME = /usr/bin/time -f "runtime: %e s, peak memory: %M KB" -o $(BUILD)/$(1).runtime
STAGE_PROGRESS = awk '/^[a-z_]+: |ERROR|^Error|GRT-9011/ { print; fflush() }'
layout_backend = $(call STAGE_TIME,$(1)) $(call layout_stage,flow/$(2).tcl) 2>&1 | tee $(BUILD)/$(1).log | $(STAGE_PROGRESS)

.PHONY: cts groute route eco finish gds views

all: gds

# Clock trees, repaired at both corners
cts: $(BUILD)/cts.odb

$(BUILD)/cts.odb: $(BUILD)/placed.odb flow/cts.tcl $(BACKEND_SETTINGS)
	$(call layout_backend,cts,cts)

# Global route, repaired on the routed estimate
groute: $(BUILD)/groute.odb

$(BUILD)/groute.odb: $(BUILD)/cts.odb flow/route.tcl $(BACKEND_SETTINGS)
	$(call layout_backend,groute,route)

# Detailed route
route: $(BUILD)/routed.odb

$(BUILD)/routed.odb: $(BUILD)/groute.odb flow/detail_route.tcl $(BACKEND_SETTINGS)
	$(call layout_backend,routed,detail_route)

# Timing ECO on the extracted wires
eco: $(BUILD)/eco.odb

$(BUILD)/eco.odb: $(BUILD)/routed.odb flow/eco.tcl $(BACKEND_SETTINGS)
	$(call layout_backend,eco,eco)

# Fill, final checks, netlist and extraction
finish: $(BUILD)/final.odb

$(BUILD)/final.odb: $(BUILD)/eco.odb flow/finish.tcl $(BACKEND_SETTINGS)
	$(call layout_backend,final,finish)

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef: $(BUILD)/final.odb ;

# Date the GDS and parasitics headers by the commit, or by 0 outside git
export SOURCE_DATE_EPOCH := $(or $(SOURCE_DATE_EPOCH),$(shell git log -1 --format=%ct 2>/dev/null),$(warning SOURCE_DATE_EPOCH=0 dates the GDS and SPEF headers since git gives no commit)0)

# GDS merge of the final DEF with the cells' layouts
gds: $(BUILD)/final.gds $(BUILD)/images/sfs_final.png

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py flow/settings.tcl
	$(call STAGE_TIME,gds) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(BUILD)/final.def -rd gds_file=$@ 2>&1 \
		| tee $(BUILD)/gds.log | $(STAGE_PROGRESS)

# Hand-off views: abstract, timing model at each corner, netlist, parasitics,
# constraints of both modes, GDS, slice floorplan, and their manifest
views: $(BUILD)/views/MANIFEST.txt

$(BUILD)/views/sfs_slow.lib: $(BUILD)/final.gds flow/views.tcl flow/derate_views.py $(CONSTRAINTS)
	VIEW_CORNER=slow $(call layout_stage,flow/views.tcl) 2>&1 | tee $(BUILD)/views_slow.log | $(PROGRESS)

$(BUILD)/views/sfs_fast.lib: $(BUILD)/views/sfs_slow.lib
	VIEW_CORNER=fast $(call layout_stage,flow/views.tcl) 2>&1 | tee $(BUILD)/views_fast.log | $(PROGRESS)

$(BUILD)/views/sfs_func.sdc: $(BUILD)/views/sfs_fast.lib
	VIEW_CORNER=constraints $(call layout_stage,flow/views.tcl) 2>&1 | tee $(BUILD)/views_constraints.log | $(PROGRESS)

$(BUILD)/views/MANIFEST.txt: $(BUILD)/views/sfs_func.sdc scripts/view_manifest.py
	python3 scripts/view_manifest.py $(BUILD)/views

# ---------------------------------------------------------------------------
# Timing at the top through the hand-off models
# ---------------------------------------------------------------------------

# The top instantiates the block as its abstract and timing model. Each
# corner is timed in sessions of its own: the flat block, the top, and the
# top with the plane-write multicycle path.
TOP_WORK ?= build/top
TOP_VIEWS ?= $(BUILD)/views
TOP_TOLERANCE ?= 10

TOP_CONSTRAINTS ?= constraints/sfs_func.sdc
TOP_PERIOD ?= 740.7

top_session = TOP_SIDE=$(1) TOP_CORNER=$(2) TOP_WORK=$(TOP_WORK) TOP_VIEWS=$(TOP_VIEWS) TOP_CONSTRAINTS=$(TOP_CONSTRAINTS) \
	TOP_PERIOD=$(TOP_PERIOD) $(4) \
	$(call layout_stage,scripts/check_top.tcl) > $(TOP_WORK)/$(3).log 2>&1 || grep -h FAIL $(TOP_WORK)/$(3).log

.PHONY: check-top check-top-selftest

check-top check-top-selftest: TOOL_THREADS = 4

# Boundary slacks of the top against the flat block at SS and FF
check-top: $(TOP_VIEWS)/MANIFEST.txt
	@mkdir -p $(TOP_WORK)
	@for corner in slow fast; do \
		echo "check-top: timing the flat block and the top at the $$corner corner"; \
		$(call top_session,flat,$$corner,flat_$$corner,); \
		$(call top_session,top,$$corner,top_$$corner,); \
		$(call top_session,top,$$corner,top_exception_$$corner,TOP_PLANE_EXCEPTION=1 TOP_RESULT=$(TOP_WORK)/top_exception_$$corner.txt); \
	done
	$(TCLSH) scripts/check_top_compare.tcl -work $(TOP_WORK) -corners "slow fast" -tolerance $(TOP_TOLERANCE) 2>&1 \
		| tee $(TOP_WORK)/check_top.log

# The comparison must fail a model with a slowed output arc and one without an input check
check-top-selftest: $(TOP_VIEWS)/MANIFEST.txt
	@mkdir -p $(TOP_WORK)
	$(TCLSH) scripts/check_top_selftest.tcl -layout "$(call layout_stage,)" -model $(TOP_VIEWS)/sfs_slow.lib \
		-cases tests/cases/top_timing -work $(TOP_WORK)/selftest

# ---------------------------------------------------------------------------
# Lane slice results
# ---------------------------------------------------------------------------

# Both slice results are measured on one routed database and its own
# extraction. To judge what sign-off judged, point the database at the DEF and
# the parasitics at the slow-corner SPEF that it exported, for example
# SLICES_DATABASE=build/signoff/sfs/layout/final.def
# SLICES_PARASITICS=build/signoff/sfs/parasitics/SS.spef. The database is
# never rebuilt here.
SLICES_DATABASE ?= $(BUILD)/final.odb
SLICES_DEF ?= $(BUILD)/final.def
SLICES_PARASITICS ?= $(BUILD)/final.spef
SLICES_CONSTRAINTS ?= constraints/sfs_func.sdc
SLICES_WORK ?= build/slices

.PHONY: check-slices check-slices-selftest

check-slices check-slices-selftest: TOOL_THREADS = 4

# Registers on their sites and lane slack spread
check-slices:
	@mkdir -p $(SLICES_WORK)
	SLICES_DATABASE=$(SLICES_DATABASE) SLICES_PARASITICS=$(SLICES_PARASITICS) SLICES_CONSTRAINTS=$(SLICES_CONSTRAINTS) \
		$(call layout_stage,scripts/check_slices.tcl) 2>&1 | tee $(SLICES_WORK)/check_slices.log
	@grep -q '^check_slices: PASS$$' $(SLICES_WORK)/check_slices.log

# The check must fail a moved register, a late lane and missing parasitics
check-slices-selftest:
	@mkdir -p $(SLICES_WORK)
	$(TCLSH) scripts/check_slices_selftest.tcl -layout "$(call layout_stage,)" -def $(SLICES_DEF) \
		-parasitics $(SLICES_PARASITICS) -constraints $(SLICES_CONSTRAINTS) -cases tests/cases/check_slices -work $(SLICES_WORK)

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

SPARES_DEF ?= $(BUILD)/final.def
SPARES_USED ?=

.PHONY: check-spares check-spares-selftest

# Spares as planned, tied and unused, and every cell within reach of a group
# On a patched layout, SPARES_USED names the patches, and the spares that they
# use must be wired instead.
check-spares: $(BUILD)/final.odb
	python3 scripts/check_spares.py $(SPARES_DEF) $(BUILD)/spares.txt $(foreach patch,$(SPARES_USED),--used $(patch))

# The check must fail each damaged copy of the layout
# The cases in used/ take spares of the rehearsal patch, so they run only
# when SPARES_USED is given.
check-spares-selftest: $(BUILD)/final.odb
	@for case in tests/cases/check_spares/*.txt $(if $(SPARES_USED),tests/cases/check_spares/used/*.txt); do \
		echo "check-spares-selftest: $$case"; \
		if python3 scripts/check_spares.py $(SPARES_DEF) $(BUILD)/spares.txt $(foreach patch,$(SPARES_USED),--used $(patch)) \
			--damage $$case > $(BUILD)/check_spares_case.log 2>&1; then \
			echo "check-spares-selftest: FAIL the spare check passed $$case"; exit 1; \
		fi; \
		grep "FAIL" $(BUILD)/check_spares_case.log | head -2 | sed 's/^/  /'; \
	done; echo "check-spares-selftest: every damaged layout failed"

# ---------------------------------------------------------------------------
# Final stage report, sign-off and continuous integration
# ---------------------------------------------------------------------------

SIGNOFF ?= signoff
CI_SIGNOFF_CHECKS ?= lock,design,bench

.PHONY: release bench bench-wrap check-flow check-flow-selftest derate-views-selftest ci ci-signoff ci-early ci-checks signoff signoff-command own-checks check-pins check-pins-selftest

# Every bench run in the simulator, outside the sign-off command
bench:
	tools/run_bench.sh --simulator verilator --jobs 4

# Frame count wrap, on the RTL alone
# The run sets the frame count just short of its wrap, by the RTL's own names,
# since no run can reach it through the ports. The sign-off bench may not reach
# inside the design, so this run stays outside its list.
bench-wrap:
	tools/run_bench.sh --simulator verilator --run "+test=frame_wrap +seed=12" --define SFS_FRAME_COUNT_DEPOSIT --jobs 4

# Slack, clock and cell figures of the finished layout against their limits
check-flow: $(BUILD)/final.odb
	$(TCLSH) scripts/check_flow.tcl $(BUILD)/final.log signoff/pending

# The report check must fail each damaged report
# One has a setup miss and clock misses, one a shift-mode skew over the limit
# under a passing verdict.
check-flow-selftest:
	@for case in tests/cases/check_flow/*.log; do \
		echo "check-flow-selftest: $$case"; \
		if $(TCLSH) scripts/check_flow.tcl $$case signoff/pending > build/check_flow_case.log 2>&1; then \
			echo "check-flow-selftest: FAIL the report check passed $$case"; exit 1; \
		fi; grep FAIL build/check_flow_case.log | sed 's/^/  /'; \
	done; echo "check-flow-selftest: every damaged report failed"

# The derated copies must refuse derates that they cannot carry
derate-views-selftest:
	@mkdir -p build
	@for case in tests/cases/derate_views/*.sdc; do \
		echo "derate-views-selftest: $$case"; \
		if python3 flow/derate_views.py --sdc $$case --out build/derate_views_case --spef /dev/null \
			flow/derate_views.py > build/derate_views_case.log 2>&1; then \
			echo "derate-views-selftest: FAIL the derated copies accepted $$case"; exit 1; \
		fi; grep FAIL build/derate_views_case.log | sed 's/^/  /'; \
		grep -q "derate_views: FAIL" build/derate_views_case.log || { echo "derate-views-selftest: FAIL no FAIL line for $$case"; exit 1; }; \
	done; echo "derate-views-selftest: every refused derate failed"

# Speed grades
# One layout is signed off at both grades, each by its own configuration:
# signoff/sfs.toml at 1.35 GHz and signoff/sfs_1500.toml at 1.5 GHz.
GRADES := sfs sfs_1500
GRADE ?= sfs_1500
grade_constraints = $(if $(filter sfs_1500,$(1)),constraints/sfs_1500_func.sdc,constraints/sfs_func.sdc)
grade_period = $(if $(filter sfs_1500,$(1)),666.6,740.7)

# Function of both grades, the flow to GDS with its own checks, and the early
# sign-off of both grades on the placed layout
# Coverage and mutants depend on the RTL and the bench alone, so they run once,
# with the faster grade's clocks.
CI_FUNCTION_CHECKS ?= coverage,mutants

ci: ci-signoff gds ci-checks ci-early

ci-signoff:
	$(SIGNOFF) run signoff/sfs.toml --only $(CI_SIGNOFF_CHECKS) --out build/ci_signoff/sfs -j 8
	$(SIGNOFF) run signoff/sfs_1500.toml --only $(CI_SIGNOFF_CHECKS),$(CI_FUNCTION_CHECKS) --out build/ci_signoff/sfs_1500 -j 8

ci-checks: gds
	$(MAKE) bench-wrap check-flow check-flow-selftest check-floorplan check-floorplan-selftest check-pins check-pins-selftest \
		scan-sim scan-sim-selftest check-slvt check-slvt-selftest equiv check-spares check-spares-selftest \
		lane-gate lane-gate-selftest memory-gate memory-gate-selftest metal-eco-selftest derate-views-selftest power-classes-selftest \
		unit-benches unit-benches-selftest views ECO_BASE=$(BUILD)
	$(MAKE) -k $(addprefix ci-grade-,$(GRADES))

# Slice results and boundary timing of one grade on the flow's own database
ci-grade-%:
	$(MAKE) check-slices SLICES_CONSTRAINTS=$(call grade_constraints,$*) SLICES_WORK=build/slices/$*
	$(MAKE) check-top TOP_CONSTRAINTS=$(call grade_constraints,$*) TOP_PERIOD=$(call grade_period,$*) TOP_WORK=build/top/$*

ci-early: $(BUILD)/placed.odb
	$(SIGNOFF) run signoff/sfs.toml --early $(BUILD)/placed.def --out build/ci_early/sfs -j 8
	$(SIGNOFF) run signoff/sfs_1500.toml --early $(BUILD)/placed.def --out build/ci_early/sfs_1500 -j 8

# Whole sign-off of both grades on one layout, each followed by the project's
# own checks on the database that it judged
# One sign-off runs at a time: the faster grade's starts when the base grade's
# has ended, beside the base grade's own checks.
signoff: gds views
	$(MAKE) -j 2 -k signoff-grades

.PHONY: signoff-grades
signoff-grades: own-checks-sfs own-checks-sfs_1500
own-checks-sfs: signoff-command-sfs
own-checks-sfs_1500: signoff-command-sfs_1500
signoff-command-sfs_1500: | signoff-command-sfs

signoff-command-%:
	$(MAKE) signoff-command GRADE=$*

own-checks-%:
	$(MAKE) own-checks GRADE=$*

# Release: the same from an empty build folder with the release bars, and the
# hand-off views of that layout
release:
	@if [ -n "$$(ls -A build 2>/dev/null)" ]; then echo "release: FAIL build/ is not empty; a release starts from an empty build folder"; exit 1; fi
	$(MAKE) gds
	$(MAKE) views
	$(MAKE) -j 2 -k signoff-grades SIGNOFF_ARGS=--release

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_JOBS ?= 8

signoff-command:
	$(SIGNOFF) run signoff/$(GRADE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

# The own checks of one grade on the database that sign-off judged
own-checks:
	$(MAKE) -k bench-wrap check-flow check-floorplan check-pins scan-sim four-state check-slvt equiv check-top check-top-selftest \
		check-slices check-spares lane-gate memory-gate unit-benches \
		SLICES_DATABASE=build/signoff/$(GRADE)/layout/final.def SLICES_PARASITICS=build/signoff/$(GRADE)/parasitics/SS.spef \
		SLICES_CONSTRAINTS=$(call grade_constraints,$(GRADE)) SLICES_WORK=build/slices/$(GRADE) \
		TOP_CONSTRAINTS=$(call grade_constraints,$(GRADE)) TOP_PERIOD=$(call grade_period,$(GRADE)) TOP_WORK=build/top/$(GRADE)

# Die and pins of the final layout against release 1.3's
check-pins: $(BUILD)/final.def
	python3 scripts/pin_list.py $(BUILD)/final.def --against $(PIN_PLACES)

# The comparison must fail a layout with one pin moved
check-pins-selftest: $(BUILD)/final.def
	@mkdir -p build
	awk 'moved == 1 && /\+ PLACED/ { sub(/\( [0-9]+ [0-9]+ \)/, "( 384438 1000 )"); moved = 2 } /^    - m_pln_row\[0\] \+ NET/ { moved = 1 } { print }' \
		$(BUILD)/final.def > build/check_pins_case.def
	@if python3 scripts/pin_list.py build/check_pins_case.def --against $(PIN_PLACES) > build/check_pins_case.log 2>&1; then \
		echo "check-pins-selftest: FAIL the comparison passed a moved pin"; exit 1; fi
	@grep FAIL build/check_pins_case.log | head -3 | sed 's/^/  /'; echo "check-pins-selftest: the moved pin failed"

# ---------------------------------------------------------------------------
# Power by cell class
# ---------------------------------------------------------------------------

.PHONY: power-classes power-classes-selftest hold-classes

# Power by cell class from the sign-off run's power table
power-classes:
	python3 scripts/power_classes.py build/signoff/$(GRADE)/power --config signoff/$(GRADE).toml

# The class table must pass the intact small table and fail each damaged one
power-classes-selftest:
	@mkdir -p build
	@python3 scripts/power_classes.py --table tests/cases/power_classes/intact.tsv \
		--report tests/cases/power_classes/report.json > build/power_classes_case.log 2>&1 \
		|| { cat build/power_classes_case.log; echo "power-classes-selftest: FAIL the intact table failed"; exit 1; }
	@echo "power-classes-selftest: the intact table passed"
	@for case in tests/cases/power_classes/*.tsv; do \
		[ "$$case" = tests/cases/power_classes/intact.tsv ] && continue; \
		echo "power-classes-selftest: $$case"; \
		if python3 scripts/power_classes.py --table $$case --report tests/cases/power_classes/report.json \
			> build/power_classes_case.log 2>&1; then \
			echo "power-classes-selftest: FAIL the class table passed $$case"; exit 1; \
		fi; \
		grep -q "^power_classes: FAIL" build/power_classes_case.log \
			|| { echo "power-classes-selftest: FAIL no FAIL line for $$case"; exit 1; }; \
		grep "^power_classes: FAIL" build/power_classes_case.log | sed 's/^/  /'; \
	done; echo "power-classes-selftest: every damaged table failed"

# Hold cells of the final layout by the class of the pins they serve
hold-classes: $(BUILD)/final.def
	python3 scripts/hold_classes.py $(BUILD)/final.def

# ---------------------------------------------------------------------------
# Further targets, one file a subject
# ---------------------------------------------------------------------------

include $(sort $(wildcard mk/*.mk))
