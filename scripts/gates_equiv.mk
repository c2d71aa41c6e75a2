# Equivalence of the clock-gated RTL with the ungated RTL of release 1.2

.PHONY: equiv-gates gates-ungated gates-lanes gates-queue gates-pipe gates-controls

GATES_BASE    := 17625f5
GATES_DIR     ?= $(BUILD)/gates
GATES_UNGATED := $(GATES_DIR)/ungated
GATES_CASES   := tests/cases/clock_gates
GATES_LIBS     = $(SS_LIBS)

# Budgets: each job of the equivalence checker, the unbounded proof, and
# the bounded run of each control
GATES_BUDGET_S     ?= $(EQUIV_BUDGET_S)
GATES_PROOF_S      ?= 1800
GATES_CONTROL_DEPTH ?= 12

GATES_UNGATED_FILES := chitwan_ipk.sv ipk_pkg.sv ipk_sync.sv ipk_reset_sync.sv ipk_eb_ram.sv \
	ipk_clock_gate.sv ipk_lane_rx.sv ipk_chan_state.sv ipk_packer.sv

equiv-gates:
	@status=0; \
	scripts/ci_steps.sh "$(MAKE) gates-lanes" "$(MAKE) gates-queue" "$(MAKE) gates-pipe" \
		"$(MAKE) gates-controls" || status=1; \
	{ echo "# Clock-gate equivalence at $$(git rev-parse --short HEAD)"; \
	  git status --porcelain -- rtl tests/cases/clock_gates scripts tools | sed 's/^/# changed: /'; \
	  cat $(GATES_DIR)/lane?/result.txt $(GATES_DIR)/queue/result.txt \
		$(GATES_DIR)/pipe/result.txt $(GATES_DIR)/control_*/result.txt; } > $(GATES_DIR)/summary.rpt || status=1; \
	cat $(GATES_DIR)/summary.rpt; \
	exit $$status

# The ungated RTL comes from the repository's history.
gates-ungated:
	@git rev-parse -q --verify "$(GATES_BASE)^{commit}" > /dev/null || \
		{ echo "equiv-gates: commit $(GATES_BASE) with the ungated RTL is not in this clone's history;" \
			"clone without --depth or fetch it" >&2; exit 1; }
	@rm -rf $(GATES_UNGATED)
	@mkdir -p $(GATES_UNGATED)
	@for file in $(GATES_UNGATED_FILES); do \
		git show $(GATES_BASE):rtl/$$file > $(GATES_UNGATED)/$$file || exit 1; \
	done
	@echo "equiv-gates: ungated RTL of $(GATES_BASE) in $(GATES_UNGATED)"

# Units for the equivalence checker
# $(call gates_unit_env,NAME,TOP,GOLDEN FILES,CANDIDATE FILES)
gates_unit_env = GATES_NAME=$(1) GATES_TOP=$(2) GATES_GOLDEN_RTL="$(3)" GATES_CANDIDATE_RTL="$(4)" \
	GATES_LIBS="$(GATES_LIBS)" GATES_THREADS=$(EQUIV_THREADS) GATES_BUDGET_S=$(GATES_BUDGET_S) \
	SYNTH=$(SYNTH) EQUIV=$(EQUIV)

GATES_LANE_FILES := ipk_pkg.sv ipk_sync.sv ipk_reset_sync.sv ipk_eb_ram.sv ipk_clock_gate.sv ipk_lane_rx.sv

gates-lanes: gates-ungated
	@status=0; \
	for lane in 0 1 2 3; do \
		$(call gates_unit_env,lane$$lane,ipk_lane_rx,$(addprefix $(GATES_UNGATED)/,$(GATES_LANE_FILES)),$(addprefix rtl/,$(GATES_LANE_FILES))) \
		GATES_PARAMETERS=LANE=$$lane GATES_CLOCKS="rx_clk core_clk" GATES_CONTROL_RULE=off \
		GATES_CONSTANTS="scan_en=0 test_mode=0" GATES_RESETS="rx_rst_n=0 core_rst_n=0 core_reset=1" \
		GATES_RESET_INPUTS="rx_rst_n core_rst_n core_reset" GATES_RESET_CYCLES=16 \
			$(EQUIV_GATES_RUN) $(GATES_DIR)/lane$$lane || status=1; \
	done; \
	exit $$status

# The queue is the same in both releases. Its golden reads the push data as
# the block does, and the candidate only under push, as the state loop and
# packer proof compares it.
GATES_QUEUE_FILES := rtl/ipk_pkg.sv rtl/ipk_clock_gate.sv rtl/ipk_seg_queue.sv

gates-queue:
	$(call gates_unit_env,queue,ipk_gates_queue,$(GATES_QUEUE_FILES) $(GATES_CASES)/queue_plain.sv,$(GATES_QUEUE_FILES) $(GATES_CASES)/queue_masked.sv) \
	GATES_PARAMETERS= GATES_CLOCKS=clk GATES_CONTROL_RULE=on GATES_CONSTANTS=scan_en=0 \
	GATES_RESETS=reset=1 GATES_RESET_INPUTS=reset GATES_RESET_CYCLES=2 \
		$(EQUIV_GATES_RUN) $(GATES_DIR)/queue

# State loop and packer
# The equivalence checker left this unit undecided, so a property checker
# proves a miter of its two versions instead. Each version is cut from its
# own top, with the state memories' address and data pins held at 0 while
# their enable is low. The kit's clock gate is read from its Liberty file
# and the memory is left as a box.
GATES_PIPE_FILES := ipk_pkg.sv ipk_clock_gate.sv ipk_chan_state.sv ipk_packer.sv
GATES_CELL_LIB   := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
GATES_MACRO      := views/ipk_ram_1r1w_64x64.sv
GATES_MASKED_RAM := $(GATES_CASES)/ipk_state_ram_masked.sv

# $(call gates_pipe_model,FOLDER,SIDE,RTL FOLDER,STATE MEMORY FILE)
define gates_pipe_model
	$(PYTHON) scripts/gates_pipe_unit.py --label $(3)/chitwan_ipk.sv $(3)/chitwan_ipk.sv $(1)/$(2)_unit.sv
	$(YOSYS) -q -l $(1)/$(2).log -p "read_liberty -lib $(GATES_CELL_LIB); read_verilog -sv $(GATES_MACRO); \
		blackbox ipk_ram_1r1w_64x64; \
		read_slang --top ipk_gates_pipe $(addprefix $(3)/,$(GATES_PIPE_FILES)) $(4) $(1)/$(2)_unit.sv; \
		hierarchy -top ipk_gates_pipe; proc; flatten; chformal -remove; opt_clean; write_json $(1)/$(2).raw.json"
	$(PYTHON) scripts/gates_model.py --top ipk_gates_pipe --name ipk_gates_$(2) --clock core_clk \
		--box ipk_ram_1r1w_64x64 --gate ICGx1_ASAP7_75t_R $(1)/$(2).raw.json $(1)/$(2).json
endef

# $(call gates_pipe_run,FOLDER,TASK,NAME): the miter and one task of
# scripts/gates_pipe.sby; writes the task's status to FOLDER/status.txt
define gates_pipe_run
	$(PYTHON) scripts/gates_miter.py --clock core_clk --reset core_reset --reset-cycles 2 \
		--const scan_en=0 $(1)/golden.json $(1)/candidate.json $(1)/miter.sv
	sed -e 's/@TIMEOUT@/$(GATES_PROOF_S)/' -e 's/@DEPTH@/$(GATES_CONTROL_DEPTH)/' \
		scripts/gates_pipe.sby > $(1)/gates_pipe.sby
	cd $(1) && timeout $$(($(GATES_PROOF_S) + 300)) $(SBY) -f gates_pipe.sby $(2) > $(2).log 2>&1 || true
	@if [ -f $(1)/gates_pipe_$(2)/status ]; then cat $(1)/gates_pipe_$(2)/status; else echo "NONE"; fi > $(1)/status.txt
	@grep -E 'summary: .*(failed assertion|Elapsed clock)|DONE' $(1)/$(2).log | head -4 > $(1)/lines.txt || true
endef

GATES_PIPE_DIR := $(GATES_DIR)/pipe

gates-pipe: gates-ungated
	rm -rf $(GATES_PIPE_DIR)
	mkdir -p $(GATES_PIPE_DIR)
	$(call gates_pipe_model,$(GATES_PIPE_DIR),golden,$(GATES_UNGATED),$(GATES_MASKED_RAM))
	$(call gates_pipe_model,$(GATES_PIPE_DIR),candidate,rtl,$(GATES_MASKED_RAM))
	$(call gates_pipe_run,$(GATES_PIPE_DIR),prove)
	@read result rc seconds < $(GATES_PIPE_DIR)/status.txt; \
	echo "pipe prove: $$result after $${seconds:-?} s, unbounded from reset" > $(GATES_PIPE_DIR)/result.txt; \
	cat $(GATES_PIPE_DIR)/result.txt $(GATES_PIPE_DIR)/lines.txt; \
	[ "$$result" = PASS ]

# Controls: each copy must fail within the bounded run, or the miter proves
# too little. The mutant opens the cycle-4 stage gate one cycle late; the
# other compares the unmasked memory pins, which hold stale values.
GATES_MUTANT_OLD := .enable      (valid3),\n    .test_enable (scan_en),\n    .gated_clk   (cycle4_clk)
GATES_MUTANT_NEW := .enable      (valid4),\n    .test_enable (scan_en),\n    .gated_clk   (cycle4_clk)

gates-controls: gates-ungated
	rm -rf $(GATES_DIR)/control_mutant $(GATES_DIR)/control_pins
	mkdir -p $(GATES_DIR)/control_mutant/rtl $(GATES_DIR)/control_pins
	cp rtl/*.sv $(GATES_DIR)/control_mutant/rtl/
	$(PYTHON) scripts/gates_mutant.py --old '$(GATES_MUTANT_OLD)' --new '$(GATES_MUTANT_NEW)' \
		rtl/ipk_chan_state.sv $(GATES_DIR)/control_mutant/rtl/ipk_chan_state.sv
	$(call gates_pipe_model,$(GATES_DIR)/control_mutant,golden,$(GATES_UNGATED),$(GATES_MASKED_RAM))
	$(call gates_pipe_model,$(GATES_DIR)/control_mutant,candidate,$(GATES_DIR)/control_mutant/rtl,$(GATES_MASKED_RAM))
	$(call gates_pipe_run,$(GATES_DIR)/control_mutant,control)
	$(call gates_pipe_model,$(GATES_DIR)/control_pins,golden,$(GATES_UNGATED),rtl/ipk_state_ram.sv)
	$(call gates_pipe_model,$(GATES_DIR)/control_pins,candidate,rtl,rtl/ipk_state_ram.sv)
	$(call gates_pipe_run,$(GATES_DIR)/control_pins,control)
	@status=0; \
	for control in mutant pins; do \
		folder=$(GATES_DIR)/control_$$control; \
		read result rc seconds < $$folder/status.txt; \
		if [ "$$result" = FAIL ]; then verdict="fails as it must"; else verdict="does not fail ($$result)"; status=1; fi; \
		echo "control $$control: $$verdict after $${seconds:-?} s, bounded to $(GATES_CONTROL_DEPTH) cycles" > $$folder/result.txt; \
		cat $$folder/result.txt $$folder/lines.txt; \
	done; \
	exit $$status
