# Ring node testbench and its register mutants on the patched copy
# Included by eco/eco2.mk. The recipes are those of scripts/ring_bench.mk,
# run by a second make on the copy's RTL and testbench.

.PHONY: eco2-ring-bench eco2-ring-mutants

ECO2_RING_BENCH_DIR   := $(ECO2_DIR)/ring_bench
ECO2_RING_MUTANTS_DIR := $(ECO2_DIR)/ring_mutants
ECO2_RING_MUTANTS     := tests/cases/ring_register_mutants_eco2.json
ECO2_RING_SETTINGS     = RING_BENCH_RTL_DIR=$(ECO2_SOURCE)/rtl RING_BENCH_TB=$(ECO2_SOURCE)/tb/ipk_ring_node_tb.sv

eco2-ring-bench: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory ring-bench $(ECO2_RING_SETTINGS) RING_BENCH_DIR=$(ECO2_RING_BENCH_DIR)

# The four counters that wrap again, then the edits of the patched register
eco2-ring-mutants: $(ECO2_DESIGN)
	$(MAKE) --no-print-directory ring-mutants $(ECO2_RING_SETTINGS) RING_MUTANTS= \
		RING_REGISTER_MUTANTS=$(ECO2_RING_MUTANTS) RING_MUTANTS_DIR=$(ECO2_RING_MUTANTS_DIR)
