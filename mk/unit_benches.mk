# Unit testbenches

UNIT_BENCH_WORK ?= $(BUILD)/unit_benches
UNIT_BENCHES := sfs_frontend_tb sfs_lane_array_tb sfs_backend_tb sfs_regs_tb
UNIT_BENCH_CASES := tests/cases/unit_benches
UNIT_BENCH_SEED ?= 1
UNIT_BENCH_TIMEOUT ?= 600
UNIT_BENCH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The clock gate wrapper holds a kit cell, so the kit's sequential models are
# read as a library.
UNIT_BENCH_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

UNIT_BENCH_FAILURE := ERROR\|FAIL\|FATAL\|Assertion\|%Error

# Build and run one bench on the RTL below a root folder:
# $(call unit_bench,BENCH,ROOT,WORK). A bench passes only when the simulator
# exits 0, the log holds the bench's own pass line and no failure line.
define unit_bench
mkdir -p $(3); \
printf '%s\n' $(addprefix $(2)/,$(UNIT_BENCH_SOURCES)) tb/models/*.sv tb/unit/$(1).sv > $(3)/$(1).f; \
start=$$(date +%s); \
timeout $(UNIT_BENCH_TIMEOUT) $(call simulate_bench,$(1),$(3)/$(1).f,$(UNIT_BENCH_CELLS),$(UNIT_BENCH_SEED)) \
	> $(3)/$(1).log 2>&1; \
code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$code -eq 0 ] && grep -q "^$(1): PASS" $(3)/$(1).log && ! grep -q "$(UNIT_BENCH_FAILURE)" $(3)/$(1).log; then \
	echo "  PASS $(1) in $$seconds s"; true; \
else \
	echo "  FAIL $(1) after $$seconds s (exit $$code), log $(3)/$(1).log"; \
	grep -a -m 4 "$(UNIT_BENCH_FAILURE)\|: error: " $(3)/$(1).log | cut -c1-240 | sed 's/^/       /'; \
	grep -q "^$(1): PASS" $(3)/$(1).log || echo "       no pass line from $(1)"; \
	false; \
fi
endef

.PHONY: unit-benches unit-benches-selftest

# Every unit bench on the RTL
unit-benches:
	@[ -f "$(UNIT_BENCH_CELLS)" ] || { echo "unit-benches: FAIL the kit's cell models are missing ($(UNIT_BENCH_CELLS)), so no bench can build"; exit 1; }
	@failed=0; \
	for bench in $(UNIT_BENCHES); do \
		echo "unit-benches: $$bench"; \
		$(call unit_bench,$$bench,.,$(UNIT_BENCH_WORK)) || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -ne 0 ]; then echo "unit-benches: FAIL $$failed of $(words $(UNIT_BENCHES)) benches failed"; exit 1; fi; \
	echo "unit-benches: PASS all $(words $(UNIT_BENCHES)) benches"

# Each bench must fail a copy of the RTL with its planted fault
# A fault that breaks the build or changes nothing in the copy tests nothing,
# so it fails the selftest as well.
unit-benches-selftest: unit-benches
	@for bench in $(UNIT_BENCHES); do \
		case=$(UNIT_BENCH_CASES)/$$bench.patch; \
		root=$(UNIT_BENCH_WORK)/selftest/$$bench; \
		echo "unit-benches-selftest: $$case"; \
		[ -f $$case ] || { echo "unit-benches-selftest: FAIL no planted fault for $$bench"; exit 1; }; \
		rm -rf $$root; \
		mkdir -p $$root; \
		cp -r rtl $$root/; \
		patch -s -d $$root -p1 --no-backup-if-mismatch < $$case \
			|| { echo "unit-benches-selftest: FAIL $$case does not apply to rtl/"; exit 1; }; \
		if diff -rq rtl $$root/rtl > /dev/null; then \
			echo "unit-benches-selftest: FAIL $$case changes nothing in the copy"; exit 1; \
		fi; \
		if ( $(call unit_bench,$$bench,$$root,$$root) ); then \
			echo "unit-benches-selftest: FAIL $$bench passed its planted fault"; exit 1; \
		fi; \
		if grep -q ": error: " $$root/$$bench.log; then \
			echo "unit-benches-selftest: FAIL the planted fault for $$bench breaks the build"; exit 1; \
		fi; \
		echo "unit-benches-selftest: $$bench caught its planted fault"; \
	done; \
	echo "unit-benches-selftest: PASS every bench failed its planted fault"
