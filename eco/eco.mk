# ECO 1 of release 1.2 on the release 1.1 layout: saturating ring counters
# Included by the top Makefile after the flow and the checks. The release
# 1.1 sources stay as they are; the patches below change a copy of them.

# The second make that runs the flow's rules on the ECO's folder (below)
# sets ECO1_SUBMAKE and reads none of this file.
ifeq ($(ECO1_SUBMAKE),)

.PHONY: eco1-source eco1-synth eco1

ECO1_DIR     := $(BUILD)/eco1
ECO1_SOURCE  := $(ECO1_DIR)/source
ECO1_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO1_DESIGN  := $(ECO1_DIR)/design.json
ECO1_CONFIG  := signoff/$(DESIGN)_eco1.toml

# Patched copy of the RTL, the model and the testbench
ECO1_COPIED := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
ECO1_RTL_FILES := $(addprefix $(ECO1_SOURCE)/,$(RTL_FILES))

$(ECO1_DIR)/source.sha: FORCE
	$(call content_stamp,$(ECO1_COPIED) $(ECO1_PATCHES) design.json eco/design_json.py,)

$(ECO1_DESIGN): $(ECO1_DIR)/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r --parents $(ECO1_COPIED) $(ECO1_SOURCE)
	for patch in $(ECO1_PATCHES); do \
		patch -d $(ECO1_SOURCE) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py design.json --source $(ECO1_SOURCE) --out $@

eco1-source: $(ECO1_DESIGN)

# Synthesis of the patched copy, with the release's script and settings
ECO1_SYN_DIR     := $(ECO1_DIR)/syn
ECO1_SYN_NETLIST := $(ECO1_SYN_DIR)/$(DESIGN).v

$(ECO1_SYN_DIR)/inputs.sha: $(ECO1_DESIGN) FORCE
	$(call content_stamp,$(ECO1_RTL_FILES) $(filter-out $(RTL_FILES),$(SYN_INPUTS)),"$(SYNTH_VERSION)" "$(SYNTH_CMD)")

$(ECO1_SYN_NETLIST): RTL_FILES := $(ECO1_RTL_FILES)
$(ECO1_SYN_NETLIST): $(ECO1_SYN_DIR)/inputs.sha
	rm -rf $@ $(ECO1_SYN_DIR)/stages
	$(call synth_env,$(ECO1_SYN_DIR),) $(SYNTH_CMD) 2>&1 | tee $(ECO1_SYN_DIR)/synth.log
	cat $(ECO1_SYN_DIR)/cell_count.rpt

eco1-synth: $(ECO1_SYN_NETLIST)

# ECO stages on the routed release 1.1 database
# Plan (changed registers, entry points, spares), edits, routing of the
# changed nets alone with every other net held, and the final database.
# Each stage reruns when the content of its inputs changes.
ECO1_PNR        := $(ECO1_DIR)/pnr
ECO1_PLAN_DIR   := $(ECO1_DIR)/plan
ECO1_START      := $(PNR_DIR)/5_final
ECO1_LAYERS     := M2-M4
ECO1_PLAN_FILES := $(ECO1_PLAN_DIR)/plan.json $(ECO1_PLAN_DIR)/plan.tcl $(ECO1_PLAN_DIR)/nets.txt \
	$(ECO1_PLAN_DIR)/eco1_spares.csv $(ECO1_PLAN_DIR)/plan.rpt
ECO1_FINAL      := $(ECO1_PNR)/5_final.odb $(ECO1_PNR)/5_final.def $(ECO1_PNR)/5_final.v $(ECO1_PNR)/5_final.spef \
	$(ECO1_PNR)/eco1_spares.csv

ECO1_ENV = $(PNR_LATE_ENV) ECO_DIR=$(ECO1_PNR) ECO_PLAN_TCL=$(ECO1_PLAN_DIR)/plan.tcl ECO_SPARE_PREFIX=spare \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

# Arrival and slack of the release at SS, which the plan weighs its cuts by
$(ECO1_PLAN_DIR)/release_timing.txt: $(ECO1_START).odb $(ECO1_START).spef eco/eco1_timing.tcl $(SDC_FILES) $(SS_LIBS)
	@mkdir -p $(@D)
	$(ECO1_ENV) DB=$(ECO1_START).odb SPEF=$(ECO1_START).spef OUT=$@ $(PNR_CMD) eco/eco1_timing.tcl \
		> $(ECO1_PLAN_DIR)/release_timing.log 2>&1 || { tail $(ECO1_PLAN_DIR)/release_timing.log; rm -f $@; exit 1; }

$(ECO1_PLAN_DIR)/plan.sha: $(ECO1_SYN_NETLIST) $(ECO1_START).v $(ECO1_PLAN_DIR)/release_timing.txt FORCE
	$(call content_stamp,$(ECO1_SYN_NETLIST) $(ECO1_START).v $(ECO1_START).def $(SS_LIBS) $(CELL_LEFS) \
		$(ECO1_PLAN_DIR)/release_timing.txt eco/eco1_plan.py eco/netlist.py,)

$(ECO1_PLAN_FILES) &: $(ECO1_PLAN_DIR)/plan.sha
	rm -f $(ECO1_PLAN_FILES)
	PYTHONHASHSEED=0 $(PYTHON) eco/eco1_plan.py --release-netlist $(ECO1_START).v --release-def $(ECO1_START).def \
		--patched-netlist $(ECO1_SYN_NETLIST) $(addprefix --liberty ,$(SS_LIBS)) \
		$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --plan $(ECO1_PLAN_DIR)/plan.json \
		--plan-tcl $(ECO1_PLAN_DIR)/plan.tcl --nets $(ECO1_PLAN_DIR)/nets.txt \
		--spares $(ECO1_PLAN_DIR)/eco1_spares.csv --report $(ECO1_PLAN_DIR)/plan.rpt \
		--timing $(ECO1_PLAN_DIR)/release_timing.txt

$(ECO1_PNR)/edit.sha: $(ECO1_PLAN_DIR)/plan.tcl FORCE
	$(call content_stamp,$(ECO1_PLAN_DIR)/plan.tcl $(ECO1_START).odb eco/eco1_edit.tcl tools/tools.mk,"$(PNR_VERSION)")

$(ECO1_PNR)/eco1_edit.odb $(ECO1_PNR)/eco1_edit.def &: $(ECO1_PNR)/edit.sha
	@mkdir -p $(ECO1_PNR)/logs
	rm -f $(ECO1_PNR)/eco1_edit.odb $(ECO1_PNR)/eco1_edit.def
	$(ECO1_ENV) ECO_START_DB=$(ECO1_START).odb $(PNR_CMD) eco/eco1_edit.tcl 2>&1 | tee $(ECO1_PNR)/logs/1_edit.log

$(ECO1_PNR)/route.sha: $(ECO1_PNR)/eco1_edit.def FORCE
	$(call content_stamp,$(ECO1_PNR)/eco1_edit.def $(ECO1_PLAN_DIR)/nets.txt eco/hold_wires.py eco/eco1_route.tcl \
		flow/settings.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) tools/tools.mk,"$(PNR_VERSION)" "$(ECO1_LAYERS)")

$(ECO1_PNR)/eco1_spliced.def: $(ECO1_PNR)/route.sha
	@mkdir -p $(ECO1_PNR)/logs
	rm -f $@ $(ECO1_PNR)/eco1_scratch.def $(ECO1_PNR)/eco1_routed.def
	$(PYTHON) eco/hold_wires.py $(ECO1_PNR)/eco1_edit.def --nets $(ECO1_PLAN_DIR)/nets.txt --tech-lef $(TECH_LEF) \
		--out $(ECO1_PNR)/eco1_scratch.def
	$(ECO1_ENV) ECO_SCRATCH_DEF=$(ECO1_PNR)/eco1_scratch.def ECO_LAYERS=$(ECO1_LAYERS) \
		$(PNR_CMD) eco/eco1_route.tcl 2>&1 | tee $(ECO1_PNR)/logs/2_route.log
	$(PYTHON) eco/hold_wires.py $(ECO1_PNR)/eco1_edit.def --nets $(ECO1_PLAN_DIR)/nets.txt \
		--routed $(ECO1_PNR)/eco1_routed.def --out $@

$(ECO1_PNR)/final.sha: $(ECO1_PNR)/eco1_spliced.def FORCE
	$(call content_stamp,$(ECO1_PNR)/eco1_spliced.def $(ECO1_PLAN_DIR)/plan.tcl eco/eco1_finish.tcl $(LATE_COMMON) \
		$(PLATFORM_DIR)/rcx_patterns.rules,"$(PNR_VERSION)")

$(ECO1_FINAL) &: $(ECO1_PNR)/final.sha
	@mkdir -p $(ECO1_PNR)/logs
	rm -f $(ECO1_FINAL)
	$(ECO1_ENV) ECO_SPLICED_DEF=$(ECO1_PNR)/eco1_spliced.def $(PNR_CMD) eco/eco1_finish.tcl 2>&1 \
		| tee $(ECO1_PNR)/logs/3_final.log
	cp $(ECO1_PLAN_DIR)/eco1_spares.csv $(ECO1_PNR)/eco1_spares.csv

eco1: $(ECO1_FINAL)

# Saturation mutants
# Each counter that a run brings to 0xFFFF gets a copy of the patched RTL in
# which it wraps again, and that run must fail on it. Only the segment
# counter (0) is reached, in the workload run.
.PHONY: eco1-mutants

ECO1_MUTANTS := 0=workload

# The simulator keeps about two cores busy for one run, so two runs at a
# time stay within four threads.
ECO1_MUTANTS_JOBS ?= 2

eco1-mutants: $(ECO1_DESIGN) $(MACRO_MODELS)
	$(PYTHON) eco/counter_mutants.py --design $(ECO1_DESIGN) $(addprefix --cell-model ,$(KIT_VERILOG)) \
		$(addprefix --macro-model ,$(MACRO_MODELS)) $(addprefix --mutant ,$(ECO1_MUTANTS)) \
		--simulator "$(SIM_CMD)" --threads 1 --jobs $(ECO1_MUTANTS_JOBS) --timeout $(CHECK_SIM_TIMEOUT) \
		--work $(ECO1_DIR)/mutants --report $(ECO1_DIR)/mutants.rpt

# Checks and views of the ECO layout
# The flow's own GDS, check and hand-off rules run in a second make whose
# PNR_DIR is the ECO's folder. The second make takes the final stage's
# stamp as up to date, so it never runs the flow there; the files it reads
# come from the ECO stages above.
.PHONY: eco1-gds eco1-checks eco1-handoff eco1-handoff-compare

ECO1_SPARES_USED := $(ECO1_PNR)/eco1_spares.csv
ECO1_CHECKS_DIR  := $(ECO1_DIR)/checks
ECO1_HANDOFF_DIR := $(ECO1_DIR)/handoff

# The scan chains and the floorplan are those of release 1.1.
ECO1_MAKE = $(MAKE) ECO1_SUBMAKE=1 -o $(ECO1_PNR)/final.sha PNR_DIR=$(ECO1_PNR) \
	HANDOFF_DIR=$(ECO1_HANDOFF_DIR) CHECKS_DIR=$(ECO1_CHECKS_DIR) \
	FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	CHECK_DESIGN=$(ECO1_DESIGN) CHECK_SPARES_USED=$(ECO1_SPARES_USED) HANDOFF_SPARES_USED=$(ECO1_SPARES_USED)

eco1-gds: $(ECO1_FINAL)
	+$(ECO1_MAKE) gds

eco1-checks: $(ECO1_FINAL) $(ECO1_DESIGN)
	+$(ECO1_MAKE) checks

eco1-handoff: $(ECO1_FINAL)
	+$(ECO1_MAKE) handoff

eco1-handoff-compare: $(ECO1_FINAL)
	+$(ECO1_MAKE) handoff-compare

# The views of both releases come with the flow's own targets
handoff: eco1-handoff
handoff-compare: eco1-handoff-compare
all: eco1-gds

# Setup at SS and hold at FF of the counters' data pins, before and after
.PHONY: eco1-counter-paths

eco1-counter-paths: $(ECO1_FINAL)
	@mkdir -p $(ECO1_CHECKS_DIR)
	$(ECO1_ENV) DB=$(ECO1_START).odb SPEF=$(ECO1_START).spef OUT=$(ECO1_CHECKS_DIR)/counter_paths_release.rpt \
		$(PNR_CMD) eco/eco1_counter_paths.tcl > $(ECO1_CHECKS_DIR)/counter_paths_release.log 2>&1
	$(ECO1_ENV) DB=$(ECO1_PNR)/5_final.odb SPEF=$(ECO1_PNR)/5_final.spef OUT=$(ECO1_CHECKS_DIR)/counter_paths_eco1.rpt \
		$(PNR_CMD) eco/eco1_counter_paths.tcl > $(ECO1_CHECKS_DIR)/counter_paths_eco1.log 2>&1
	cat $(ECO1_CHECKS_DIR)/counter_paths_release.rpt $(ECO1_CHECKS_DIR)/counter_paths_eco1.rpt

# Picture of the changed nets alone over the counters' region
.PHONY: eco1-picture
ECO1_PICTURE_AREA ?= 30 55 95 112

eco1-picture: $(ECO1_FINAL) eco/eco1_image.tcl eco/hold_wires.py
	@mkdir -p $(ECO1_PNR)/images
	$(PYTHON) eco/hold_wires.py $(ECO1_PNR)/5_final.def --nets $(ECO1_PLAN_DIR)/nets.txt --picture \
		--out $(ECO1_PNR)/images/changed_nets.def
	$(VIEW_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO1_PNR)/images/changed_nets.def \
		IMAGE_NETS=$(ECO1_PLAN_DIR)/nets.txt IMAGE_AREA="$(ECO1_PICTURE_AREA)" IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) \
		IMAGE_FILE=$(ECO1_PNR)/images/changed_nets.png $(OPENROAD_CMD) eco/eco1_image.tcl

# Layers of the ECO's GDS against release 1.1's. A metal-only fix that
# routes on M2 to M4 may change these masks alone; M1 keeps its shapes,
# since the new V1 pads lie inside the cells' M1 pins.
.PHONY: eco1-masks
ECO1_MASKS := V1 M2 V2 M3 V3 M4

eco1-masks: eco1-gds
	$(PYTHON) scripts/mask_diff.py $(PNR_DIR)/6_final.gds $(ECO1_PNR)/6_final.gds \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp --may-change $(ECO1_MASKS) \
		--report $(ECO1_CHECKS_DIR)/masks.rpt

endif
