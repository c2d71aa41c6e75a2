# ECO 2 of release 1.5 on the release 1.4 layout: the counters' holding
# register gets a counter tag and a valid bit, on metal layers alone.
# Included by the top Makefile after the flow and the checks. The release
# 1.4 sources stay as they are; the patches below change a copy of them.

# The second make that runs the flow's rules on the ECO's folder (below)
# sets ECO2_SUBMAKE and reads none of this file.
ifeq ($(ECO2_SUBMAKE),)

.PHONY: eco2-source eco2-synth eco2

ECO2_DIR     := $(BUILD)/eco2
ECO2_SOURCE  := $(ECO2_DIR)/source
ECO2_PATCHES := $(sort $(wildcard eco/eco2_*.patch))
ECO2_DESIGN  := $(ECO2_DIR)/design.json
ECO2_CONFIG  := signoff/$(DESIGN)_eco2.toml

# Patched copy of the RTL, the model and the testbench. A patch that no
# longer applies stops the build.
ECO2_COPIED    := $(RTL_FILES) $(wildcard model/*.sv tb/*.sv)
ECO2_RTL_FILES := $(addprefix $(ECO2_SOURCE)/,$(RTL_FILES))

$(ECO2_DIR)/source.sha: FORCE
	$(call content_stamp,$(ECO2_COPIED) $(ECO2_PATCHES) design.json eco/design_json.py,)

$(ECO2_DESIGN): $(ECO2_DIR)/source.sha
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r --parents $(ECO2_COPIED) $(ECO2_SOURCE)
	for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO2_SOURCE) -p1 -F0 --no-backup-if-mismatch --reject-file=- < $$patch || exit 1; \
	done
	$(PYTHON) eco/design_json.py design.json --source $(ECO2_SOURCE) --out $@

eco2-source: $(ECO2_DESIGN)

# Synthesis of the patched copy, with the release's script and settings
ECO2_SYN_DIR     := $(ECO2_DIR)/syn
ECO2_SYN_NETLIST := $(ECO2_SYN_DIR)/$(DESIGN).v

$(ECO2_SYN_DIR)/inputs.sha: $(ECO2_DESIGN) FORCE
	$(call content_stamp,$(ECO2_RTL_FILES) $(filter-out $(RTL_FILES),$(SYN_INPUTS)),"$(SYNTH_VERSION)" "$(SYNTH_CMD)")

$(ECO2_SYN_NETLIST): RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2_SYN_NETLIST): $(ECO2_SYN_DIR)/inputs.sha
	rm -rf $@ $(ECO2_SYN_DIR)/stages
	$(call synth_env,$(ECO2_SYN_DIR),) $(SYNTH_CMD) 2>&1 | tee $(ECO2_SYN_DIR)/synth.log
	cat $(ECO2_SYN_DIR)/cell_count.rpt

eco2-synth: $(ECO2_SYN_NETLIST)

# The views of both releases come with the flow's own targets
handoff: eco2-handoff
handoff-compare: eco2-handoff-compare
all: eco2-gds

# Setup and hold of the ring node's counter, holding-register and response
# registers at SS and FF, before and after
.PHONY: eco2-ring-paths

eco2-ring-paths: $(ECO2_FINAL)
	@mkdir -p $(ECO2_CHECKS_DIR)
	$(ECO2_ENV) DB=$(ECO2_START).odb SPEF=$(ECO2_START).spef OUT=$(ECO2_CHECKS_DIR)/ring_paths_release.rpt ECO_SPARES= \
		$(PNR_CMD) eco/eco2_ring_paths.tcl > $(ECO2_CHECKS_DIR)/ring_paths_release.log 2>&1 \
		|| { tail $(ECO2_CHECKS_DIR)/ring_paths_release.log; exit 1; }
	$(ECO2_ENV) DB=$(ECO2_PNR)/5_final.odb SPEF=$(ECO2_PNR)/5_final.spef OUT=$(ECO2_CHECKS_DIR)/ring_paths_eco2.rpt \
		ECO_SPARES=$(ECO2_SPARES_USED) $(PNR_CMD) eco/eco2_ring_paths.tcl > $(ECO2_CHECKS_DIR)/ring_paths_eco2.log 2>&1 \
		|| { tail $(ECO2_CHECKS_DIR)/ring_paths_eco2.log; exit 1; }
	cat $(ECO2_CHECKS_DIR)/ring_paths_release.rpt $(ECO2_CHECKS_DIR)/ring_paths_eco2.rpt

# Picture of the changed nets alone over the ring node's region
.PHONY: eco2-picture
ECO2_PICTURE_AREA ?= 42 76 68 90

eco2-picture: $(ECO2_FINAL) eco/eco2_image.tcl eco/hold_wires.py
	@mkdir -p $(ECO2_PNR)/images
	$(PYTHON) eco/hold_wires.py $(ECO2_PNR)/5_final.def --nets $(ECO2_PNR)/changed_nets.txt --picture \
		--out $(ECO2_PNR)/images/changed_nets.def
	$(VIEW_ENV) QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(ECO2_PNR)/images/changed_nets.def \
		IMAGE_NETS=$(ECO2_PNR)/changed_nets.txt IMAGE_AREA="$(ECO2_PICTURE_AREA)" IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) \
		IMAGE_FILE=$(ECO2_PNR)/images/changed_nets.png $(OPENROAD_CMD) eco/eco2_image.tcl

# Layers of the ECO's GDS against release 1.4's. The ECO routes on M2 and
# M3, so V1 to M3 may change; M1 keeps its shapes, since the new V1 pads lie
# inside the cells' M1 pins. make eco2-masks ECO2_MASKS="V1 M2 V2" shows the
# check failing.
.PHONY: eco2-masks
ECO2_MASKS ?= V1 M2 V2 M3

eco2-masks: eco2-gds
	@mkdir -p $(ECO2_CHECKS_DIR)
	$(PYTHON) scripts/mask_diff.py $(PNR_DIR)/6_final.gds $(ECO2_PNR)/6_final.gds \
		--layers $(PLATFORM_DIR)/KLayout/asap7.lyt $(PLATFORM_DIR)/KLayout/asap7.lyp --may-change $(ECO2_MASKS) \
		--report $(ECO2_CHECKS_DIR)/masks.rpt

# The patched copy's source checks with core_clk at 0.88888 ns (1.125 GHz)
.PHONY: eco2-bench-core889
ECO2_CORE889_DESIGN := $(ECO2_DIR)/core889/design.json
ECO2_CORE889_CHECKS ?= design,bench,coverage,mutants

$(ECO2_CORE889_DESIGN): $(ECO2_DESIGN) scripts/design_period.py
	$(PYTHON) scripts/design_period.py $(ECO2_DESIGN) --period-ns 0.88888 --out $@

eco2-bench-core889: $(ECO2_CORE889_DESIGN)
	$(SIGNOFF) run signoff/$(DESIGN)_eco2.core889.toml --only $(ECO2_CORE889_CHECKS) -j 8 --out $(ECO2_DIR)/signoff_core889

include eco/eco2_bench.mk
# ECO stages on the routed release 1.4 database
# Plan (changed registers, the terms that the new logic reads, spares),
# edits, the old wires cut back and the new connections routed alone with
# every other wire held, and the final database. Each stage reruns when
# the content of its inputs changes.
ECO2_PNR        := $(ECO2_DIR)/pnr
ECO2_PLAN_DIR   := $(ECO2_DIR)/plan
ECO2_START      := $(PNR_DIR)/5_final
ECO2_LAYERS     := M2-M3
ECO2_PLAN_FILES := $(ECO2_PLAN_DIR)/plan.json $(ECO2_PLAN_DIR)/plan.tcl $(ECO2_PLAN_DIR)/eco2_spares.csv \
	$(ECO2_PLAN_DIR)/plan.rpt
ECO2_WIRE_FILES := $(ECO2_PNR)/eco2_spliced.def $(ECO2_PNR)/changed_nets.txt $(ECO2_PNR)/routed_nets.txt
ECO2_FINAL      := $(ECO2_PNR)/5_final.odb $(ECO2_PNR)/5_final.def $(ECO2_PNR)/5_final.v $(ECO2_PNR)/5_final.spef \
	$(ECO2_PNR)/eco2_spares.csv

ECO2_ENV = $(PNR_LATE_ENV) ECO_DIR=$(ECO2_PNR) ECO_PLAN_TCL=$(ECO2_PLAN_DIR)/plan.tcl ECO_SPARE_PREFIX=spare \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"
ECO2_WIRES = $(PYTHON) eco/eco2_wires.py --plan $(ECO2_PLAN_DIR)/plan.json --tech-lef $(TECH_LEF) \
	$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --routed-nets $(ECO2_PNR)/routed_nets.txt \
	--changed-nets $(ECO2_PNR)/changed_nets.txt --top-layer $(lastword $(subst -, ,$(ECO2_LAYERS)))

$(ECO2_PLAN_DIR)/plan.sha: $(ECO2_SYN_NETLIST) $(ECO2_START).v FORCE
	$(call content_stamp,$(ECO2_SYN_NETLIST) $(ECO2_START).v $(ECO2_START).def $(SS_LIBS) $(CELL_LEFS) \
		eco/eco2_plan.py eco/eco1_plan.py eco/netlist.py,)

$(ECO2_PLAN_FILES) &: $(ECO2_PLAN_DIR)/plan.sha
	rm -f $(ECO2_PLAN_FILES)
	PYTHONHASHSEED=0 $(PYTHON) eco/eco2_plan.py --release-netlist $(ECO2_START).v --release-def $(ECO2_START).def \
		--patched-netlist $(ECO2_SYN_NETLIST) $(addprefix --liberty ,$(SS_LIBS)) \
		$(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --plan $(ECO2_PLAN_DIR)/plan.json \
		--plan-tcl $(ECO2_PLAN_DIR)/plan.tcl --spares $(ECO2_PLAN_DIR)/eco2_spares.csv \
		--report $(ECO2_PLAN_DIR)/plan.rpt

$(ECO2_PNR)/edit.sha: $(ECO2_PLAN_DIR)/plan.tcl FORCE
	$(call content_stamp,$(ECO2_PLAN_DIR)/plan.tcl $(ECO2_START).odb eco/eco2_edit.tcl tools/tools.mk,"$(PNR_VERSION)")

$(ECO2_PNR)/eco2_edit.odb $(ECO2_PNR)/eco2_edit.def &: $(ECO2_PNR)/edit.sha
	@mkdir -p $(ECO2_PNR)/logs
	rm -f $(ECO2_PNR)/eco2_edit.odb $(ECO2_PNR)/eco2_edit.def
	$(ECO2_ENV) ECO_START_DB=$(ECO2_START).odb $(PNR_CMD) eco/eco2_edit.tcl 2>&1 | tee $(ECO2_PNR)/logs/1_edit.log

$(ECO2_PNR)/wires.sha: $(ECO2_PNR)/eco2_edit.def FORCE
	$(call content_stamp,$(ECO2_PNR)/eco2_edit.def $(ECO2_PLAN_DIR)/plan.json eco/eco2_wires.py eco/hold_wires.py \
		eco/eco2_route.tcl eco/eco2_check.tcl flow/settings.tcl flow/timing.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) tools/tools.mk, \
		"$(PNR_VERSION)" "$(ECO2_LAYERS)")

# Rounds of cut, route, splice and check: a fault between a new wire and a
# held one cuts the held wire there too in the next round.
ECO2_ROUNDS := 1 2 3 4

$(ECO2_WIRE_FILES) &: $(ECO2_PNR)/wires.sha
	@mkdir -p $(ECO2_PNR)/logs $(ECO2_PNR)/reports
	rm -f $(ECO2_WIRE_FILES) $(ECO2_PNR)/eco2_pruned.def $(ECO2_PNR)/eco2_scratch.def $(ECO2_PNR)/eco2_routed.def \
		$(ECO2_PNR)/reports/drc_round*.rpt
	fixes=""; \
	for round in $(ECO2_ROUNDS); do \
		$(ECO2_WIRES) prune $(ECO2_PNR)/eco2_edit.def $$fixes --pruned $(ECO2_PNR)/eco2_pruned.def \
			--out $(ECO2_PNR)/eco2_scratch.def --report $(ECO2_PNR)/prune.rpt || exit 1; \
		$(ECO2_ENV) ECO_SCRATCH_DEF=$(ECO2_PNR)/eco2_scratch.def ECO_ROUTED_NETS=$(ECO2_PNR)/routed_nets.txt \
			ECO_LAYERS=$(ECO2_LAYERS) $(PNR_CMD) eco/eco2_route.tcl > $(ECO2_PNR)/logs/2_route_$$round.log 2>&1 \
			|| { tail $(ECO2_PNR)/logs/2_route_$$round.log; exit 1; }; \
		$(ECO2_WIRES) splice $(ECO2_PNR)/eco2_pruned.def --routed $(ECO2_PNR)/eco2_routed.def \
			--out $(ECO2_PNR)/eco2_spliced.def --report $(ECO2_PNR)/splice.rpt || exit 1; \
		report=$(ECO2_PNR)/reports/drc_round$$round.rpt; \
		$(ECO2_ENV) ECO_CHECK_DEF=$(ECO2_PNR)/eco2_spliced.def ECO_DRC_REPORT=$$report \
			$(PNR_CMD) eco/eco2_check.tcl > $(ECO2_PNR)/logs/2_check_$$round.log 2>&1 \
			|| { tail $(ECO2_PNR)/logs/2_check_$$round.log; exit 1; }; \
		grep "ECO check:" $(ECO2_PNR)/logs/2_check_$$round.log; \
		if ! grep -q "violation type" $$report; then exit 0; fi; \
		fixes="$$fixes --fix-drc $$report"; \
	done; \
	rm -f $(ECO2_PNR)/eco2_spliced.def; echo "routing faults are left after $(words $(ECO2_ROUNDS)) rounds"; exit 1

$(ECO2_PNR)/final.sha: $(ECO2_PNR)/eco2_spliced.def FORCE
	$(call content_stamp,$(ECO2_PNR)/eco2_spliced.def $(ECO2_PLAN_DIR)/plan.tcl eco/eco2_finish.tcl $(LATE_COMMON) \
		$(PLATFORM_DIR)/rcx_patterns.rules,"$(PNR_VERSION)")

$(filter-out %.csv,$(ECO2_FINAL)) &: $(ECO2_PNR)/final.sha
	@mkdir -p $(ECO2_PNR)/logs
	rm -f $(filter-out %.csv,$(ECO2_FINAL))
	$(ECO2_ENV) ECO_SPLICED_DEF=$(ECO2_PNR)/eco2_spliced.def $(PNR_CMD) eco/eco2_finish.tcl 2>&1 \
		| tee $(ECO2_PNR)/logs/3_final.log

$(ECO2_PNR)/eco2_spares.csv: $(ECO2_PLAN_DIR)/eco2_spares.csv
	@mkdir -p $(@D)
	cp $< $@

eco2: $(ECO2_FINAL)

# Checks and views of the ECO layout
# The flow's own GDS, check and hand-off rules run in a second make whose
# PNR_DIR is the ECO's folder. The second make takes the final stage's
# stamp as up to date, so it never runs the flow there; the files it reads
# come from the ECO stages above.
.PHONY: eco2-gds eco2-checks eco2-handoff eco2-handoff-compare

ECO2_SPARES_USED := $(ECO2_PNR)/eco2_spares.csv
ECO2_CHECKS_DIR  := $(ECO2_DIR)/checks
ECO2_HANDOFF_DIR := $(ECO2_DIR)/handoff

# The scan chains and the floorplan are those of release 1.4.
ECO2_MAKE = $(MAKE) ECO2_SUBMAKE=1 -o $(ECO2_PNR)/final.sha PNR_DIR=$(ECO2_PNR) \
	HANDOFF_DIR=$(ECO2_HANDOFF_DIR) CHECKS_DIR=$(ECO2_CHECKS_DIR) \
	FLOORPLAN_DEF=$(PNR_DIR)/1_floorplan.def SCAN_CHAINS=$(PNR_DIR)/scan_chains.txt \
	CHECK_DESIGN=$(ECO2_DESIGN) CHECK_SPARES_USED=$(ECO2_SPARES_USED) HANDOFF_SPARES_USED=$(ECO2_SPARES_USED)

eco2-gds: $(ECO2_FINAL)
	+$(ECO2_MAKE) gds

eco2-checks: $(ECO2_FINAL) $(ECO2_DESIGN)
	+$(ECO2_MAKE) checks

eco2-handoff: $(ECO2_FINAL)
	+$(ECO2_MAKE) handoff

eco2-handoff-compare: $(ECO2_FINAL)
	+$(ECO2_MAKE) handoff-compare

endif
