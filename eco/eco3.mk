# ECO 3 of release 1.6 on the release 1.5 layout: a lane that overflowed
# drops the words it holds before its markers count in the search, on metal
# layers alone. Included by the top Makefile after eco/eco2.mk. The sources
# of release 1.4 stay as they are; the patches of release 1.5 and then those
# below change a copy of them.

# The second make that runs the flow's rules on the ECO's folder (below)
# sets ECO3_SUBMAKE, like that of release 1.5, and reads none of this file.
ifeq ($(ECO2_SUBMAKE)$(ECO3_SUBMAKE),)

.PHONY: eco3-source eco3-synth eco3

ECO3_DIR     := $(BUILD)/eco3
ECO3_SOURCE  := $(ECO3_DIR)/source
ECO3_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*.patch))
ECO3_DESIGN  := $(ECO3_DIR)/design.json
ECO3_CONFIG  := signoff/$(DESIGN)_eco3.toml

# The patched testbench's new checks run inside existing runs, since the
# bench has twelve at most: each entry adds a plusarg to the run of a test
ECO3_RUNS := reset_lane:+then=stall_marker recur:+first=shift_clocks directed:+then=mode_changes
ECO3_HOSTS = $(sort $(foreach run,$(ECO3_RUNS),$(firstword $(subst :, ,$(run)))))

# Patched copy of the RTL, the model and the testbench
ECO3_RTL_FILES := $(addprefix $(ECO3_SOURCE)/,$(RTL_FILES))

$(ECO3_DIR)/source.sha: FORCE
	$(call content_stamp,$(ECO2_COPIED) $(ECO3_PATCHES) design.json eco/design_json.py,$(ECO3_RUNS))

$(ECO3_DESIGN): $(ECO3_DIR)/source.sha
	rm -rf $(ECO3_SOURCE)
	mkdir -p $(ECO3_SOURCE)
	cp -r --parents $(ECO2_COPIED) $(ECO3_SOURCE)
	for patch in $(ECO3_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO3_SOURCE) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py design.json --source $(ECO3_SOURCE) $(addprefix --extend-run ,$(ECO3_RUNS)) --out $@

eco3-source: $(ECO3_DESIGN)

# Synthesis of the patched copy, with the release's script and settings
ECO3_SYN_DIR     := $(ECO3_DIR)/syn
ECO3_SYN_NETLIST := $(ECO3_SYN_DIR)/$(DESIGN).v

$(ECO3_SYN_DIR)/inputs.sha: $(ECO3_DESIGN) FORCE
	$(call content_stamp,$(ECO3_RTL_FILES) $(filter-out $(RTL_FILES),$(SYN_INPUTS)),"$(SYNTH_VERSION)" "$(SYNTH_CMD)")

$(ECO3_SYN_NETLIST): RTL_FILES := $(ECO3_RTL_FILES)
$(ECO3_SYN_NETLIST): $(ECO3_SYN_DIR)/inputs.sha
	rm -rf $@ $(ECO3_SYN_DIR)/stages
	$(call synth_env,$(ECO3_SYN_DIR),) $(SYNTH_CMD) 2>&1 | tee $(ECO3_SYN_DIR)/synth.log
	cat $(ECO3_SYN_DIR)/cell_count.rpt

eco3-synth: $(ECO3_SYN_NETLIST)

# ECO stages on the routed release 1.5 database
# The plan finds the lanes' head, valid and overflow registers by name,
# maps the drain onto spares and moves the loads of each head marker that
# the search reads. The edit, wiring and final stages are those of release
# 1.5, run in this ECO's folder.
ECO3_PNR        := $(ECO3_DIR)/pnr
ECO3_PLAN_DIR   := $(ECO3_DIR)/plan
ECO3_START      := $(ECO2_PNR)/5_final
ECO3_LAYERS     := M2-M3
ECO3_PLAN_FILES := $(ECO3_PLAN_DIR)/plan.json $(ECO3_PLAN_DIR)/plan.tcl $(ECO3_PLAN_DIR)/eco3_spares.csv \
	$(ECO3_PLAN_DIR)/plan.rpt
ECO3_WIRE_FILES := $(ECO3_PNR)/eco3_spliced.def $(ECO3_PNR)/changed_nets.txt $(ECO3_PNR)/routed_nets.txt
ECO3_FINAL      := $(ECO3_PNR)/5_final.odb $(ECO3_PNR)/5_final.def $(ECO3_PNR)/5_final.v $(ECO3_PNR)/5_final.spef \
	$(ECO3_PNR)/eco3_spares.csv

ECO3_ENV = $(PNR_LATE_ENV) ECO_DIR=$(ECO3_PNR) ECO_STEM=eco3 ECO_PLAN_TCL=$(ECO3_PLAN_DIR)/plan.tcl \
	ECO_SPARE_PREFIX=spare TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"
ECO3_WIRES = $(PYTHON) eco/eco2_wires.py --plan $(ECO3_PLAN_DIR)/plan.json --tech-lef $(TECH_LEF) \
	$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --routed-nets $(ECO3_PNR)/routed_nets.txt \
	--changed-nets $(ECO3_PNR)/changed_nets.txt --clear-moved-pins --top-layer $(lastword $(subst -, ,$(ECO3_LAYERS)))

$(ECO3_PLAN_DIR)/plan.sha: $(ECO3_SYN_NETLIST) $(ECO3_START).v FORCE
	$(call content_stamp,$(ECO3_SYN_NETLIST) $(ECO3_START).v $(ECO3_START).def $(SS_LIBS) $(CELL_LEFS) \
		eco/eco3_plan.py eco/eco2_plan.py eco/eco1_plan.py eco/netlist.py,)

$(ECO3_PLAN_FILES) &: $(ECO3_PLAN_DIR)/plan.sha
	rm -f $(ECO3_PLAN_FILES)
	PYTHONHASHSEED=0 $(PYTHON) eco/eco3_plan.py --release-netlist $(ECO3_START).v --release-def $(ECO3_START).def \
		--patched-netlist $(ECO3_SYN_NETLIST) $(addprefix --liberty ,$(SS_LIBS)) \
		$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --earlier-spares $(ECO2_PNR)/eco2_spares.csv \
		--plan $(ECO3_PLAN_DIR)/plan.json --plan-tcl $(ECO3_PLAN_DIR)/plan.tcl \
		--spares $(ECO3_PLAN_DIR)/eco3_spares.csv --report $(ECO3_PLAN_DIR)/plan.rpt

$(ECO3_PNR)/edit.sha: $(ECO3_PLAN_DIR)/plan.tcl FORCE
	$(call content_stamp,$(ECO3_PLAN_DIR)/plan.tcl $(ECO3_START).odb eco/eco2_edit.tcl tools/tools.mk,"$(PNR_VERSION)")

$(ECO3_PNR)/eco3_edit.odb $(ECO3_PNR)/eco3_edit.def &: $(ECO3_PNR)/edit.sha
	@mkdir -p $(ECO3_PNR)/logs
	rm -f $(ECO3_PNR)/eco3_edit.odb $(ECO3_PNR)/eco3_edit.def
	$(ECO3_ENV) ECO_START_DB=$(ECO3_START).odb $(PNR_CMD) eco/eco2_edit.tcl 2>&1 | tee $(ECO3_PNR)/logs/1_edit.log

$(ECO3_PNR)/wires.sha: $(ECO3_PNR)/eco3_edit.def FORCE
	$(call content_stamp,$(ECO3_PNR)/eco3_edit.def $(ECO3_PLAN_DIR)/plan.json eco/eco2_wires.py eco/hold_wires.py \
		eco/eco2_route.tcl eco/eco2_check.tcl flow/settings.tcl flow/timing.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) tools/tools.mk, \
		"$(PNR_VERSION)" "$(ECO3_LAYERS)")

# Rounds of cut, route, splice and check, as in release 1.5
ECO3_ROUNDS := 1 2 3 4

$(ECO3_WIRE_FILES) &: $(ECO3_PNR)/wires.sha
	@mkdir -p $(ECO3_PNR)/logs $(ECO3_PNR)/reports
	rm -f $(ECO3_WIRE_FILES) $(ECO3_PNR)/eco3_pruned.def $(ECO3_PNR)/eco3_scratch.def $(ECO3_PNR)/eco3_routed.def \
		$(ECO3_PNR)/reports/drc_round*.rpt
	fixes=""; \
	for round in $(ECO3_ROUNDS); do \
		$(ECO3_WIRES) prune $(ECO3_PNR)/eco3_edit.def $$fixes --pruned $(ECO3_PNR)/eco3_pruned.def \
			--out $(ECO3_PNR)/eco3_scratch.def --report $(ECO3_PNR)/prune.rpt || exit 1; \
		$(ECO3_ENV) ECO_SCRATCH_DEF=$(ECO3_PNR)/eco3_scratch.def ECO_ROUTED_NETS=$(ECO3_PNR)/routed_nets.txt \
			ECO_LAYERS=$(ECO3_LAYERS) $(PNR_CMD) eco/eco2_route.tcl > $(ECO3_PNR)/logs/2_route_$$round.log 2>&1 \
			|| { tail $(ECO3_PNR)/logs/2_route_$$round.log; exit 1; }; \
		$(ECO3_WIRES) splice $(ECO3_PNR)/eco3_pruned.def --routed $(ECO3_PNR)/eco3_routed.def \
			--out $(ECO3_PNR)/eco3_spliced.def --report $(ECO3_PNR)/splice.rpt || exit 1; \
		report=$(ECO3_PNR)/reports/drc_round$$round.rpt; \
		$(ECO3_ENV) ECO_CHECK_DEF=$(ECO3_PNR)/eco3_spliced.def ECO_DRC_REPORT=$$report \
			$(PNR_CMD) eco/eco2_check.tcl > $(ECO3_PNR)/logs/2_check_$$round.log 2>&1 \
			|| { tail $(ECO3_PNR)/logs/2_check_$$round.log; exit 1; }; \
		grep "ECO check:" $(ECO3_PNR)/logs/2_check_$$round.log; \
		if ! grep -q "violation type" $$report; then exit 0; fi; \
		fixes="$$fixes --fix-drc $$report"; \
	done; \
	rm -f $(ECO3_PNR)/eco3_spliced.def; echo "routing faults are left after $(words $(ECO3_ROUNDS)) rounds"; exit 1

$(ECO3_PNR)/final.sha: $(ECO3_PNR)/eco3_spliced.def FORCE
	$(call content_stamp,$(ECO3_PNR)/eco3_spliced.def $(ECO3_PLAN_DIR)/plan.tcl eco/eco2_finish.tcl $(LATE_COMMON) \
		$(ECO2_PNR)/eco2_spares.csv \
		$(PLATFORM_DIR)/rcx_patterns.rules,"$(PNR_VERSION)")

$(filter-out %.csv,$(ECO3_FINAL)) &: $(ECO3_PNR)/final.sha
	@mkdir -p $(ECO3_PNR)/logs
	rm -f $(filter-out %.csv,$(ECO3_FINAL))
	$(ECO3_ENV) ECO_SPLICED_DEF=$(ECO3_PNR)/eco3_spliced.def ECO_USED_SPARES=$(ECO2_PNR)/eco2_spares.csv \
		$(PNR_CMD) eco/eco2_finish.tcl 2>&1 \
		| tee $(ECO3_PNR)/logs/3_final.log

# The spares that both ECOs use, for the checks and the hand-off table
$(ECO3_PNR)/eco3_spares.csv: $(ECO2_PNR)/eco2_spares.csv $(ECO3_PLAN_DIR)/eco3_spares.csv
	@mkdir -p $(@D)
	{ cat $(ECO2_PNR)/eco2_spares.csv; tail -n +2 $(ECO3_PLAN_DIR)/eco3_spares.csv; } > $@

eco3: $(ECO3_FINAL)

# Checks and views of the ECO layout, by a second make whose PNR_DIR is the
# ECO's folder, as for release 1.5
.PHONY: eco3-gds eco3-checks eco3-handoff eco3-handoff-compare eco3-masks eco3-picture eco3-bench-core889

ECO3_SPARES_USED := $(ECO3_PNR)/eco3_spares.csv
ECO3_CHECKS_DIR  := $(ECO3_DIR)/checks
ECO3_HANDOFF_DIR := $(ECO3_DIR)/handoff

ECO3_MAKE = $(MAKE) ECO2_SUBMAKE=1 ECO3_SUBMAKE=1 -o $(ECO3_PNR)/final.sha PNR_DIR=$(ECO3_PNR) \
	HANDOFF_DIR=$(ECO3_HANDOFF_DIR) CHECKS_DIR=$(ECO3_CHECKS_DIR) \
	FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	CHECK_DESIGN=$(ECO3_DESIGN) CHECK_SPARES_USED=$(ECO3_SPARES_USED) HANDOFF_SPARES_USED=$(ECO3_SPARES_USED)

eco3-gds: $(ECO3_FINAL)
	+$(ECO3_MAKE) gds

eco3-checks: $(ECO3_FINAL) $(ECO3_DESIGN)
	+$(ECO3_MAKE) checks

eco3-handoff: $(ECO3_FINAL)
	+$(ECO3_MAKE) handoff

eco3-handoff-compare: $(ECO3_FINAL)
	+$(ECO3_MAKE) handoff-compare

handoff: eco3-handoff
handoff-compare: eco3-handoff-compare
all: eco3-gds

# The new tests on the release 1.5 source with the patched testbench alone:
# each must fail there, as it did before the mend
.PHONY: eco3-bench-before

ECO3_BEFORE_DIR     := $(ECO3_DIR)/before
ECO3_BEFORE_SOURCE  := $(ECO3_BEFORE_DIR)/source
ECO3_BEFORE_PATCHES := $(ECO2_PATCHES) $(sort $(wildcard eco/eco3_*tb*.patch))

eco3-bench-before: $(MACRO_MODELS) $(ECO3_DESIGN)
	rm -rf $(ECO3_BEFORE_DIR)
	mkdir -p $(ECO3_BEFORE_SOURCE)
	cp -r --parents $(ECO2_COPIED) $(ECO3_BEFORE_SOURCE)
	for patch in $(ECO3_BEFORE_PATCHES); do \
		patch -d $(ECO3_BEFORE_SOURCE) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(PYTHON) eco/bench_misses.py --design design.json --root $(ECO3_BEFORE_SOURCE) \
		$(addprefix --cell-model ,$(KIT_VERILOG)) $(addprefix --macro-model ,$(abspath $(MACRO_MODELS))) \
		--runs-from $(ECO3_DESIGN) $(addprefix --run ,$(ECO3_HOSTS)) --period-ns 0.8 --period-ns 0.88888 --simulator "$(SIM_CMD)" \
		--work $(ECO3_BEFORE_DIR)/runs --report $(ECO3_BEFORE_DIR)/misses.rpt

# Edits of the drain logic, each of which the stall check must catch
.PHONY: eco3-drain-mutants

ECO3_MUTANTS_DIR := $(ECO3_DIR)/drain_mutants

eco3-drain-mutants: $(MACRO_MODELS) $(ECO3_DESIGN)
	$(PYTHON) eco/drain_mutants.py --mutants tests/cases/drain_mutants.json --source $(ECO3_SOURCE) \
		--work $(ECO3_MUTANTS_DIR)/runs --report $(ECO3_MUTANTS_DIR)/mutants.rpt -- \
		--design design.json $(addprefix --cell-model ,$(KIT_VERILOG)) \
		$(addprefix --macro-model ,$(abspath $(MACRO_MODELS))) --runs-from $(ECO3_DESIGN) \
		--period-ns 0.8 --simulator "$(SIM_CMD)"

# Setup and hold of the registers behind the head markers at SS and FF,
# before and after, and of the drain flags
.PHONY: eco3-paths

eco3-paths: $(ECO3_FINAL)
	@mkdir -p $(ECO3_CHECKS_DIR)
	$(ECO3_ENV) DB=$(ECO3_START).odb SPEF=$(ECO3_START).spef OUT=$(ECO3_CHECKS_DIR)/paths_release.rpt ECO_SPARES= \
		$(PNR_CMD) eco/eco3_paths.tcl > $(ECO3_CHECKS_DIR)/paths_release.log 2>&1 \
		|| { tail $(ECO3_CHECKS_DIR)/paths_release.log; exit 1; }
	$(ECO3_ENV) DB=$(ECO3_PNR)/5_final.odb SPEF=$(ECO3_PNR)/5_final.spef OUT=$(ECO3_CHECKS_DIR)/paths_eco3.rpt \
		ECO_SPARES=$(ECO3_SPARES_USED) $(PNR_CMD) eco/eco3_paths.tcl > $(ECO3_CHECKS_DIR)/paths_eco3.log 2>&1 \
		|| { tail $(ECO3_CHECKS_DIR)/paths_eco3.log; exit 1; }
	cat $(ECO3_CHECKS_DIR)/paths_release.rpt $(ECO3_CHECKS_DIR)/paths_eco3.rpt

# Layers of the ECO's GDS against release 1.5's. make eco3-masks
# ECO3_MASKS="V1 M2 V2" shows the check failing.
ECO3_MASKS ?= V1 M2 V2 M3

eco3-masks: eco2-gds eco3-gds
	@mkdir -p $(ECO3_CHECKS_DIR)
	$(PYTHON) scripts/mask_diff.py $(ECO2_PNR)/6_final.gds $(ECO3_PNR)/6_final.gds \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp --may-change $(ECO3_MASKS) \
		--report $(ECO3_CHECKS_DIR)/masks.rpt

# Picture of the changed nets alone over the lanes' read side
ECO3_PICTURE_AREA ?= 30 50 56 74

eco3-picture: $(ECO3_FINAL) eco/eco2_image.tcl eco/hold_wires.py
	@mkdir -p $(ECO3_PNR)/images
	$(PYTHON) eco/hold_wires.py $(ECO3_PNR)/5_final.def --nets $(ECO3_PNR)/changed_nets.txt --picture \
		--out $(ECO3_PNR)/images/changed_nets.def
	$(VIEW_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO3_PNR)/images/changed_nets.def \
		IMAGE_NETS=$(ECO3_PNR)/changed_nets.txt IMAGE_AREA="$(ECO3_PICTURE_AREA)" IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) \
		IMAGE_FILE=$(ECO3_PNR)/images/changed_nets.png $(OPENROAD_CMD) eco/eco2_image.tcl

# The patched copy's source checks with core_clk at 0.88888 ns (1.125 GHz)
ECO3_CORE889_DESIGN := $(ECO3_DIR)/core889/design.json
ECO3_CORE889_CHECKS ?= design,bench,coverage,mutants

$(ECO3_CORE889_DESIGN): $(ECO3_DESIGN) scripts/design_period.py
	$(PYTHON) scripts/design_period.py $(ECO3_DESIGN) --period-ns 0.88888 --out $@

eco3-bench-core889: $(ECO3_CORE889_DESIGN)
	$(SIGNOFF) run signoff/$(DESIGN)_eco3.core889.toml --only $(ECO3_CORE889_CHECKS) -j 8 --out $(ECO3_DIR)/signoff_core889

endif
