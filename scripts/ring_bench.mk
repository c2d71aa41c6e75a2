# Unit testbench of the ring node and its counter mutants
# Included by the top Makefile beside scripts/checks.mk.

.PHONY: ring-bench ring-mutants

RING_BENCH_DIR     ?= $(BUILD)/ring_bench
RING_BENCH_TOP     := ipk_ring_node_tb
RING_BENCH_RTL_DIR ?= rtl
RING_BENCH_RTL     := ipk_pkg.sv ipk_sync.sv ipk_reset_sync.sv ipk_ring_node.sv
RING_BENCH_TB      := tb/ipk_ring_node_tb.sv
RING_BENCH_TIMEOUT ?= 120
RING_BENCH_LOG      = $(RING_BENCH_DIR)/simulation.log

# The run passes with exit 0, no BENCH FAIL and BENCH PASS as its last line.
# RING_BENCH_RTL_DIR runs it on a copy of the RTL.
ring-bench:
	@rm -rf $(RING_BENCH_DIR)
	@mkdir -p $(RING_BENCH_DIR)
	@start=$$(date +%s.%N); status=0; \
	( cd $(RING_BENCH_DIR) && timeout $(RING_BENCH_TIMEOUT) $(SIM_BENCH_CMD) $(RING_BENCH_TOP) \
		$(abspath $(addprefix $(RING_BENCH_RTL_DIR)/,$(RING_BENCH_RTL)) $(RING_BENCH_TB)) ) > $(RING_BENCH_LOG) 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	failures=(); \
	if [ $$status -eq 124 ]; then failures+=("the run did not finish within $(RING_BENCH_TIMEOUT) s"); \
	elif [ $$status -ne 0 ]; then failures+=("the simulator exited with $$status"); fi; \
	if grep -q '^BENCH FAIL' $(RING_BENCH_LOG); then failures+=("$$(grep -m 1 '^BENCH FAIL' $(RING_BENCH_LOG))"); fi; \
	if [ "$$(tail -n 1 $(RING_BENCH_LOG))" != "BENCH PASS" ]; then failures+=("the run does not end with BENCH PASS"); fi; \
	{ echo "# Ring node testbench"; echo; \
	  echo "$(RING_BENCH_TB) on the RTL in $(RING_BENCH_RTL_DIR)/, exit $$status after $$seconds s"; echo; \
	  grep -E '^\[|^BENCH' $(RING_BENCH_LOG) || true; echo; \
	  for failure in "$${failures[@]}"; do echo "FAIL $$failure"; done; \
	  if [ $${#failures[@]} -eq 0 ]; then echo PASS; else echo FAIL; fi; } > $(RING_BENCH_DIR)/ring_bench.rpt; \
	cat $(RING_BENCH_DIR)/ring_bench.rpt; \
	[ $${#failures[@]} -eq 0 ]

# Mutants: the four counters that wrap again and the register edits of
# RING_REGISTER_MUTANTS. make ring-mutants RING_MUTANTS=FILE runs the edits
# of FILE alone.
RING_MUTANTS_DIR      ?= $(BUILD)/ring_mutants
RING_MUTANTS          ?=
RING_REGISTER_MUTANTS ?= tests/cases/ring_register_mutants.json
RING_MUTANTS_JOBS     ?= 4

ring-mutants:
	$(PYTHON) scripts/ring_mutants.py --rtl $(RING_BENCH_RTL_DIR) --mutated ipk_ring_node.sv \
		$(addprefix --rtl-file ,$(RING_BENCH_RTL)) --bench $(RING_BENCH_TB) \
		--simulator "$(SIM_BENCH_CMD) $(RING_BENCH_TOP)" \
		$(if $(RING_MUTANTS),--mutants $(RING_MUTANTS),--counters --mutants $(RING_REGISTER_MUTANTS)) \
		--jobs $(RING_MUTANTS_JOBS) --timeout $(RING_BENCH_TIMEOUT) \
		--work $(RING_MUTANTS_DIR)/work --report $(RING_MUTANTS_DIR)/ring_mutants.rpt
