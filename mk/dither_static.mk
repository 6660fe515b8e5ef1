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

$(DITHER_LAYOUT)/synth.v: SYNTH_SOURCES := $(DITHER_SOURCES)
$(DITHER_LAYOUT)/synth.v: $(DITHER_SRC)/patched $(DITHER_DESIGN) $(CONSTRAINTS) $(SETTINGS) tools/synth.tcl
	@mkdir -p $(@D)
	$(call synthesize,$(LANES),$@,$(DITHER_LAYOUT)/synth) 2>&1 | tee $(DITHER_LAYOUT)/synth.log
