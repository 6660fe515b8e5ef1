# Metal-only ECO

ECO_BUILD ?= build/metal_eco
ECO_CASES := $(sort $(wildcard tests/cases/metal_eco/*.eco))
ECO_TIME = /usr/bin/time -f "runtime: %e s, peak memory: %M KB" -o $(ECO_BUILD)/$(1).runtime

# Run the stage: $(call eco_stage,PATCH,FOLDER,SETTINGS)
eco_stage = env ECO_BASE=$(ECO_BASE) ECO_PATCH=$(1) FLOW_BUILD=$(2) $(3) $(call layout_stage,flow/metal_eco.tcl)

.PHONY: metal-eco metal-eco-selftest

# Patch the routed base and merge the new layout into a GDS
metal-eco:
	@test -n "$(ECO_BASE)" || { echo "metal_eco: FAIL give ECO_BASE, the folder of the routed base"; exit 1; }
	@test -n "$(ECO_PATCH)" || { echo "metal_eco: FAIL give ECO_PATCH, the patch file"; exit 1; }
	@mkdir -p $(ECO_BUILD)
	$(call ECO_TIME,metal_eco) $(call eco_stage,$(ECO_PATCH),$(ECO_BUILD),) 2>&1 \
		| tee $(ECO_BUILD)/metal_eco.log | $(STAGE_PROGRESS)
	$(call ECO_TIME,gds) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_BUILD)/final.def -rd gds_file=$(ECO_BUILD)/final.gds 2>&1 \
		| tee $(ECO_BUILD)/gds.log | $(STAGE_PROGRESS)

# The static checks must refuse every bad patch and pass the good ones
# Each case names every failure that it expects in its expect lines, or pass.
metal-eco-selftest:
	@test -n "$(ECO_BASE)" || { echo "metal-eco-selftest: FAIL give ECO_BASE, the folder of the routed base"; exit 1; }
	@mkdir -p $(ECO_BUILD)/selftest
	@for case in $(ECO_CASES); do \
		name=$$(basename $$case .eco); \
		log=$(ECO_BUILD)/selftest/$$name.log; \
		expected=$$(sed -n 's/^# expect: //p' $$case); \
		echo "metal-eco-selftest: $$case"; \
		if [ -z "$$expected" ]; then \
			echo "metal-eco-selftest: FAIL $$case has no expect line"; exit 1; \
		fi; \
		$(call eco_stage,$$case,$(ECO_BUILD)/selftest,ECO_CHECK_ONLY=1) > $$log 2>&1; \
		status=$$?; \
		if [ "$$expected" = pass ]; then \
			if [ $$status -ne 0 ] || ! grep -q '^metal_eco: static checks pass' $$log; then \
				grep '^metal_eco: FAIL\|^Error' $$log | sed 's/^/  /'; \
				echo "metal-eco-selftest: FAIL the static checks refused $$case, see $$log"; exit 1; \
			fi; \
			grep '^metal_eco: static checks pass' $$log | sed 's/^/  /'; \
		else \
			if [ $$status -eq 0 ]; then \
				echo "metal-eco-selftest: FAIL the static checks passed $$case"; exit 1; \
			fi; \
			echo "$$expected" | while read -r text; do \
				grep '^metal_eco: FAIL' $$log | grep -qF "$$text" \
					|| { echo "metal-eco-selftest: FAIL no FAIL line for $$case says '$$text', see $$log"; exit 1; }; \
			done || exit 1; \
			grep '^metal_eco: FAIL' $$log | sed 's/^/  /'; \
		fi; \
	done; echo "metal-eco-selftest: every bad patch failed and every good one passed"
