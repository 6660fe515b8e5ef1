# Memory clock gates against the memory accesses

MEMORY_GATE_WORK ?= $(BUILD)/memory_gate
MEMORY_GATE_TESTS ?= workload reset_core reset_both

.PHONY: memory-gate memory-gate-selftest

# Clock edges at each macro against its accesses, and the duty of every memory
memory-gate:
	scripts/memory_gate.sh --work $(MEMORY_GATE_WORK)/clean --jobs 4 $(MEMORY_GATE_TESTS)

# The check must fail a gate held open, one that misses reads and one bypassed, and pass the clean RTL
memory-gate-selftest:
	@for case in tests/cases/memory_gate/*.sed; do \
		echo "memory-gate-selftest: $$case"; \
		scripts/memory_gate.sh --work $(MEMORY_GATE_WORK)/$$(basename $$case .sed) --fault $$case --expect-fail \
			--jobs 4 $(MEMORY_GATE_TESTS) || { echo "memory-gate-selftest: FAIL the check did not fail $$case"; exit 1; }; \
	done
	@echo "memory-gate-selftest: clean RTL"
	@scripts/memory_gate.sh --work $(MEMORY_GATE_WORK)/clean --jobs 4 $(MEMORY_GATE_TESTS) \
		|| { echo "memory-gate-selftest: FAIL the check failed the clean RTL"; exit 1; }
	@echo "memory-gate-selftest: PASS every planted fault failed and the clean RTL passed"
