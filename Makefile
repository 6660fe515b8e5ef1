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
OPENROAD ?= openroad
TCLSH ?= tclsh

# Time each step and show the scripts' progress lines
TIME = /usr/bin/time -f "runtime: %e s" -o $(BUILD)/$(1).runtime
PROGRESS = awk '/^[a-z]+: |ERROR|^Error/ { print; fflush() }'

.PHONY: all flow synth synth-lanes16 floorplan place picture check-floorplan check-floorplan-selftest clean-flow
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
$(BUILD)/pins.odb: $(BUILD)/macros.odb
$(BUILD)/taps.odb: $(BUILD)/pins.odb
$(BUILD)/pdn.odb: $(BUILD)/taps.odb
$(BUILD)/scan.odb: $(BUILD)/pdn.odb
$(BUILD)/slices.odb: $(BUILD)/scan.odb

$(BUILD)/%.odb: flow/%.tcl $(SETTINGS)
	$(call TIME,$*) $(call layout_stage,flow/$*.tcl) 2>&1 | tee $(BUILD)/$*.log | $(PROGRESS)

# Global and detailed placement
place: $(BUILD)/placed.odb doc/images/sfs_placed.png

$(BUILD)/placed.odb: $(BUILD)/slices.odb flow/place.tcl $(SETTINGS)
	$(call TIME,place) $(call layout_stage,flow/place.tcl) 2>&1 | tee $(BUILD)/place.log | $(PROGRESS)

# Layout picture, drawn by OpenROAD from the DEF
picture: doc/images/sfs_placed.png

doc/images/sfs_placed.png: $(BUILD)/placed.odb flow/picture.tcl
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -gui flow/picture.tcl 2>&1 | tee $(BUILD)/picture.log | $(PROGRESS)

# Floorplan and scan target check
check-floorplan: $(BUILD)/placed.odb
	$(TCLSH) scripts/check_floorplan.tcl -def $(BUILD)/placed.def -settings flow/settings.tcl

# The check must pass the placed design and fail each damaged copy of it
check-floorplan-selftest: $(BUILD)/placed.odb
	$(TCLSH) scripts/check_floorplan_selftest.tcl -def $(BUILD)/placed.def -settings flow/settings.tcl -cases tests/cases/floorplan

clean-flow:
	rm -rf $(BUILD)
