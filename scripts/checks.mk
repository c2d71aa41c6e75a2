# Project checks that the sign-off does not make
# Included by the top Makefile after flow/flow.mk, whose PNR_DIR and VIEW_ENV
# it uses. Every check writes $(CHECKS_DIR)/NAME.rpt and fails the make on a
# miss or when it cannot run.

.PHONY: checks checks-placed checks-clock-tree checks-gray checks-gray-placed checks-vt checks-vt-placed \
	checks-m7 checks-utilization checks-spare-table checks-scan checks-scan-placed checks-x checks-macro-hold \
	clean-checks \
	hold-buffers-cts hold-buffers-route

# One check at a time, so that the thread counts below hold.
.NOTPARALLEL: checks checks-placed

CHECKS_DIR ?= $(BUILD)/checks

# Layout under check
FINAL_DEF     ?= $(PNR_DIR)/6_final.def
FINAL_NETLIST ?= $(PNR_DIR)/5_final.v
FLOORPLAN_DEF ?= $(PNR_DIR)/1_floorplan.def
SCAN_CHAINS   ?= $(PNR_DIR)/scan_chains.txt

# Design description for the four-state run, and the spares that an ECO
# has used (instance,master,use,pins), which the floorplan check then holds
# to their new connections instead of the ties
CHECK_DESIGN      ?= design.json
CHECK_SPARES_USED ?=

# Every clock of the block
CHECK_CLOCKS = $(EQUIV_CLOCKS)

# Limits of the specification
CHECK_MAX_SKEW_PS    := 80
CHECK_MAX_LATENCY_PS := 350
CHECK_MAX_SPREAD_PS  := 200
CHECK_MAX_SLVT_PCT   := 32
CHECK_MIN_SPARE_FLOPS := 2

# Hold slack kept at every SRAM input at FF, beyond what the macro views ask
CHECK_MACRO_HOLD_MARGIN_PS := 30

# Kit views for simulation and extraction, read where they lie
KIT_VERILOG  := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
MACRO_MODELS := $(foreach macro,$(MACROS),views/$(macro).sv)
RCX_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules

# Runs
# The three corners of the clock check run side by side on one thread each.
CHECK_CORNER_CMD  = $(OPENROAD) -no_init -no_splash -threads 1 -exit
CHECK_SIM_THREADS ?= 4
CHECK_SIM_TIMEOUT ?= 600
CHECK_X_PLUSARGS  ?= +test=workload +seed=1

checks: checks-clock-tree checks-gray checks-vt checks-m7 checks-utilization checks-spare-table checks-scan \
	checks-x checks-macro-hold

checks-placed: checks-gray-placed checks-vt-placed checks-scan-placed checks-x

# Parasitics of the final layout
$(CHECKS_DIR)/final.spef: $(FINAL_DEF) $(RCX_RULES) scripts/extract_rc.tcl
	@mkdir -p $(@D)
	$(VIEW_ENV) RC_DEF=$(FINAL_DEF) RC_RULES=$(RCX_RULES) RC_SPEF=$@ \
		$(OPENROAD_CMD) scripts/extract_rc.tcl 2>&1 | tee $(CHECKS_DIR)/extract_rc.log

# Clock skew and insertion delay, at SS, TT and FF
# $(call clock_corner,CORNER,LIBS)
clock_corner = $(VIEW_ENV) CLOCK_DEF=$(FINAL_DEF) CLOCK_SPEF=$(CHECKS_DIR)/final.spef CLOCK_LIBS="$(2)" \
	CLOCK_CORNER=$(1) CLOCK_SDC=$(SDC_FUNC) CLOCK_NAMES="$(CHECK_CLOCKS)" CLOCK_MAX_SKEW=$(CHECK_MAX_SKEW_PS) \
	CLOCK_MAX_LATENCY=$(CHECK_MAX_LATENCY_PS) CLOCK_MIN_SPARES=$(CHECK_MIN_SPARE_FLOPS) \
	CLOCK_REPORT=$(CHECKS_DIR)/clock_tree/$(1).rpt \
	$(CHECK_CORNER_CMD) scripts/check_clock_tree.tcl > $(CHECKS_DIR)/clock_tree/$(1).log 2>&1

checks-clock-tree: $(CHECKS_DIR)/final.spef
	@rm -rf $(CHECKS_DIR)/clock_tree
	@mkdir -p $(CHECKS_DIR)/clock_tree
	$(call clock_corner,SS,$(SS_LIBS)) & ss=$$!; \
	$(call clock_corner,TT,$(TT_LIBS)) & tt=$$!; \
	$(call clock_corner,FF,$(FF_LIBS)) & ff=$$!; \
	status=0; \
	for job in $$ss $$tt $$ff; do wait $$job || status=1; done; \
	{ echo "# Clock trees of $(FINAL_DEF), extracted, without OCV derates"; echo; \
	  echo "Skew limit $(CHECK_MAX_SKEW_PS) ps, insertion delay limit $(CHECK_MAX_LATENCY_PS) ps, over every"; \
	  echo "register and macro clock pin of each clock, and at least $(CHECK_MIN_SPARE_FLOPS) spare flops on each tree."; echo; \
	  for corner in SS TT FF; do \
	    cat $(CHECKS_DIR)/clock_tree/$$corner.rpt 2>/dev/null || { echo "FAIL no result at $$corner"; status=1; }; \
	  done; \
	  if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; fi; } > $(CHECKS_DIR)/clock_tree.rpt; \
	cat $(CHECKS_DIR)/clock_tree.rpt; \
	exit $$status

# Hold slack at the SRAM inputs, at FF against the margin and at SS as a
# figure; both corners side by side on one thread each
# $(call macro_hold_corner,CORNER,LIBS)
macro_hold_corner = $(VIEW_ENV) HOLD_DEF=$(FINAL_DEF) HOLD_SPEF=$(CHECKS_DIR)/final.spef HOLD_LIBS="$(2)" \
	HOLD_CORNER=$(1) HOLD_SDC=$(SDC_FUNC) HOLD_MARGIN=$(CHECK_MACRO_HOLD_MARGIN_PS) \
	HOLD_REPORT=$(CHECKS_DIR)/macro_hold/$(1).rpt \
	$(CHECK_CORNER_CMD) scripts/check_macro_hold.tcl > $(CHECKS_DIR)/macro_hold/$(1).log 2>&1

checks-macro-hold: $(CHECKS_DIR)/final.spef
	@rm -rf $(CHECKS_DIR)/macro_hold
	@mkdir -p $(CHECKS_DIR)/macro_hold
	$(call macro_hold_corner,FF,$(FF_LIBS)) & ff=$$!; \
	$(call macro_hold_corner,SS,$(SS_LIBS)) & ss=$$!; \
	status=0; \
	for job in $$ff $$ss; do wait $$job || status=1; done; \
	{ echo "# Hold slack at the SRAM inputs of $(FINAL_DEF), extracted, with OCV derates"; echo; \
	  echo "Every input keeps $(CHECK_MACRO_HOLD_MARGIN_PS) ps of slack at FF beyond the views' hold."; echo; \
	  for corner in FF SS; do \
	    cat $(CHECKS_DIR)/macro_hold/$$corner.rpt 2>/dev/null || { echo "FAIL no result at $$corner"; status=1; }; \
	    grep -h "ERROR" $(CHECKS_DIR)/macro_hold/$$corner.log || true; \
	  done; \
	  if [ $$status -eq 0 ]; then echo PASS; else echo FAIL; fi; } > $(CHECKS_DIR)/macro_hold.rpt; \
	cat $(CHECKS_DIR)/macro_hold.rpt; \
	exit $$status

# Gray pointer buses at SS
gray_env = $(VIEW_ENV) GRAY_LIBS="$(SS_LIBS)" GRAY_SDC=$(SDC_FUNC) GRAY_RC=$(PLATFORM_DIR)/setRC.tcl \
	GRAY_MAX_SPREAD=$(CHECK_MAX_SPREAD_PS)

checks-gray: $(CHECKS_DIR)/final.spef
	$(gray_env) GRAY_DEF=$(FINAL_DEF) GRAY_SPEF=$(CHECKS_DIR)/final.spef GRAY_REPORT=$(CHECKS_DIR)/gray.rpt \
		$(OPENROAD_CMD) scripts/check_gray.tcl 2>&1 | tee $(CHECKS_DIR)/gray.log
	@cat $(CHECKS_DIR)/gray.rpt

checks-gray-placed: $(PLACED_DEF)
	@mkdir -p $(CHECKS_DIR)
	$(gray_env) GRAY_DEF=$(PLACED_DEF) GRAY_REPORT=$(CHECKS_DIR)/gray_placed.rpt \
		$(OPENROAD_CMD) scripts/check_gray.tcl 2>&1 | tee $(CHECKS_DIR)/gray_placed.log
	@cat $(CHECKS_DIR)/gray_placed.rpt

# SLVT share of the placed standard cells
vt_share = $(PYTHON) scripts/check_vt_share.py $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) \
	--limit-pct $(CHECK_MAX_SLVT_PCT)

checks-vt: $(FINAL_DEF)
	$(vt_share) --def $(FINAL_DEF) --report $(CHECKS_DIR)/vt_share.rpt

checks-vt-placed: $(PLACED_DEF)
	$(vt_share) --def $(PLACED_DEF) --report $(CHECKS_DIR)/vt_share_placed.rpt

# Floorplan check on the floorplan and on the final layout
# Each log is the product here: a check that finds a miss still leaves
# its log, and the reports below judge it. The logs are made afresh in
# every run, so that a check that crashed once is not kept as its result.
# The floorplan stage has no spares, so its run clears CHECK_SPARES_USED,
# which make exports to every recipe when a command line sets it.
$(CHECKS_DIR)/floorplan_start.log: $(FLOORPLAN_DEF) FORCE
	@mkdir -p $(@D)
	$(VIEW_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(FLOORPLAN_DEF) CHECK_SETTINGS=flow/settings.tcl CHECK_SPARES_USED= \
		$(OPENROAD_CMD) scripts/check_floorplan.tcl > $@ 2>&1 || true

$(CHECKS_DIR)/floorplan_final.log: $(FINAL_DEF) $(SCAN_CHAINS) $(CHECK_SPARES_USED) FORCE
	@mkdir -p $(@D)
	$(VIEW_ENV) CHECK_STAGE=place CHECK_DEF=$(FINAL_DEF) CHECK_SETTINGS=flow/settings.tcl CHECK_CHAINS=$(SCAN_CHAINS) \
		CHECK_SPARES_USED=$(CHECK_SPARES_USED) $(OPENROAD_CMD) scripts/check_floorplan.tcl > $@ 2>&1 || true

# M7 bands of the routed layout, power included
checks-m7: $(CHECKS_DIR)/floorplan_final.log
	$(PYTHON) scripts/floorplan_report.py --kind m7 --final-log $< --final-def $(FINAL_DEF) \
		--report $(CHECKS_DIR)/m7_reserve.rpt

# Utilization at the floorplan and after routing, pin sides
checks-utilization: $(CHECKS_DIR)/floorplan_start.log $(CHECKS_DIR)/floorplan_final.log
	$(PYTHON) scripts/floorplan_report.py --kind utilization --start-log $(CHECKS_DIR)/floorplan_start.log \
		--start-def $(FLOORPLAN_DEF) --final-log $(CHECKS_DIR)/floorplan_final.log --final-def $(FINAL_DEF) \
		--report $(CHECKS_DIR)/utilization.rpt

# Spare table of the final layout, as the hand-off writes it
checks-spare-table: $(FINAL_DEF) $(CHECK_SPARES_USED)
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/spare_table.py $(FINAL_DEF) $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --clock ,$(CHECK_CLOCKS)) \
		$(addprefix --used ,$(CHECK_SPARES_USED)) --out $(CHECKS_DIR)/spares.csv

# Scan shift through every chain
# $(call scan_shift,NETLIST,NAME)
scan_shift = $(PYTHON) scripts/scan_shift.py --netlist $(1) --chains $(SCAN_CHAINS) --top $(DESIGN) \
	$(addprefix --reset ,$(SYN_RESETS)) $(addprefix --cell-model ,$(KIT_VERILOG)) \
	$(addprefix --macro-model ,$(MACRO_MODELS)) --simulator "$(SIM_CMD)" --threads $(CHECK_SIM_THREADS) \
	--timeout $(CHECK_SIM_TIMEOUT) --work $(CHECKS_DIR)/$(2) --report $(CHECKS_DIR)/$(2).rpt

checks-scan: $(FINAL_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(FINAL_NETLIST),scan_shift)

checks-scan-placed: $(PLACED_NETLIST) $(SCAN_CHAINS)
	$(call scan_shift,$(PLACED_NETLIST),scan_shift_placed)

# Four-state run of the testbench from reset
checks-x: $(CHECK_DESIGN) $(MACRO_MODELS)
	$(PYTHON) scripts/check_x_bench.py --design $(CHECK_DESIGN) --root . $(addprefix --cell-model ,$(KIT_VERILOG)) \
		$(addprefix --macro-model ,$(MACRO_MODELS)) --plusargs "$(CHECK_X_PLUSARGS)" --simulator "$(SIM_CMD)" \
		--threads $(CHECK_SIM_THREADS) --timeout $(CHECK_SIM_TIMEOUT) --work $(CHECKS_DIR)/x_bench \
		--report $(CHECKS_DIR)/x_bench.rpt

clean-checks:
	rm -rf $(CHECKS_DIR)

# Hold buffers by the path each serves, after the trees and after routing
# $(call hold_buffers,DEF,SPEF,EARLIER_DEF,NAME)
hold_buffers = $(VIEW_ENV) PNR_LIBS="$(SS_LIBS)" PNR_FAST_LIBS="$(FF_LIBS)" PNR_SDC=$(PNR_SDC) \
	PLATFORM_DIR=$(PLATFORM_DIR) HOLD_DEF=$(1) HOLD_SPEF=$(2) HOLD_EARLIER_DEF=$(3) HOLD_REPORT=$(CHECKS_DIR)/$(4).rpt \
	HOLD_LISTING=$(CHECKS_DIR)/$(4).txt $(PNR_CMD) scripts/hold_buffers.tcl 2>&1 | tee $(CHECKS_DIR)/$(4).log

hold-buffers-cts: $(PNR_DIR)/3_cts.def $(PNR_DIR)/2_place.def
	@mkdir -p $(CHECKS_DIR)
	$(call hold_buffers,$<,,$(PNR_DIR)/2_place.def,hold_buffers_cts)
	@cat $(CHECKS_DIR)/hold_buffers_cts.rpt

hold-buffers-route: $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route.spef $(PNR_DIR)/3_cts.def
	@mkdir -p $(CHECKS_DIR)
	$(call hold_buffers,$<,$(PNR_DIR)/4_route.spef,$(PNR_DIR)/3_cts.def,hold_buffers_route)
	@cat $(CHECKS_DIR)/hold_buffers_route.rpt
