# Lane clock gate against the lane-cycles in flight

LANE_GATE_WORK ?= $(BUILD)/lane_gate
LANE_GATE_TESTS ?= workload reset_core reset_both

.PHONY: lane-gate lane-gate-selftest

# Gate open cycles against those the lane-cycles in flight imply
lane-gate:
	scripts/lane_gate.sh --work $(LANE_GATE_WORK)/clean --jobs 4 $(LANE_GATE_TESTS)

# The check must fail a gate held open and one closed in reset, and pass the clean RTL
lane-gate-selftest:
	@for case in tests/cases/lane_gate/*.sed; do \
		echo "lane-gate-selftest: $$case"; \
		scripts/lane_gate.sh --work $(LANE_GATE_WORK)/$$(basename $$case .sed) --fault $$case --expect-fail \
			--jobs 4 $(LANE_GATE_TESTS) || { echo "lane-gate-selftest: FAIL the check did not fail $$case"; exit 1; }; \
	done
	@echo "lane-gate-selftest: clean RTL"
	@scripts/lane_gate.sh --work $(LANE_GATE_WORK)/clean --jobs 4 $(LANE_GATE_TESTS) \
		|| { echo "lane-gate-selftest: FAIL the check failed the clean RTL"; exit 1; }
	@echo "lane-gate-selftest: PASS every planted fault failed and the clean RTL passed"
