# chitwan_ipk: views, synthesis, layout stages, equivalence and sign-off

DESIGN := chitwan_ipk
BUILD  := build

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:
.PHONY: all FORCE views views-update synth syn-trial syn-sta equiv early early-synth signoff signoff-earlier ci \
	clean-syn clean-eq

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

include tools/tools.mk

# Kit
# Exported, so that every script that make runs finds the same platform
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
VT_ORDER     := LVT RVT SLVT

# $(call kit_libs,CORNER): the NLDM files of every Vt in VT_ORDER
kit_libs = $(foreach vt,$(VT_ORDER),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

TECH_LEF  := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Macros
MACROS      := ipk_ram_2clk_64x64 ipk_ram_1r1w_64x64
MACRO_LEFS  := $(foreach macro,$(MACROS),views/$(macro).lef)
macro_libs   = $(foreach macro,$(MACROS),views/$(macro)_$(1).lib)

# Macros come last, since the first Liberty file sets the units.
SS_LIBS := $(call kit_libs,SS) $(call macro_libs,ss)
TT_LIBS := $(call kit_libs,TT) $(call macro_libs,tt)
FF_LIBS := $(call kit_libs,FF) $(call macro_libs,ff)

# Sources: the package first
RTL_FILES := rtl/ipk_pkg.sv $(filter-out rtl/ipk_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Constraints
SDC_FUNC       := sdc/func.sdc
SDC_SHIFT      := sdc/shift.sdc
SDC_FILES      := $(wildcard sdc/*.sdc sdc/*.tcl)
SIGNOFF_SDC_DIR := /opt/signoff

# Layout results that later steps read, named by the flow
PLACED_NETLIST ?= $(BUILD)/pnr/2_place.v
PLACED_DEF     ?= $(BUILD)/pnr/2_place.def

# Content stamps
# A stamp holds the checksums of a stage's inputs and settings and is
# rewritten only when they change, so a stage reruns when the content of
# its inputs changes, never for a date alone. Arguments: files, settings.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Macro views
# The committed views must equal a fresh run of their generator.
VIEW_FILES := $(foreach macro,$(MACROS),$(macro).lef $(macro)_ss.lib $(macro)_tt.lib $(macro)_ff.lib)

views:
	mkdir -p $(BUILD)/views
	$(PYTHON) scripts/gen_macro_views.py --out $(BUILD)/views
	for file in $(VIEW_FILES); do cmp views/$$file $(BUILD)/views/$$file; done
	$(PYTHON) scripts/gen_macro_views.py --check views

views-update:
	$(PYTHON) scripts/gen_macro_views.py --out views

# Synthesis
SYNTH_LIBS       := $(SS_LIBS)
SYNTH_PARAMETERS :=
SYN_DIR     := $(BUILD)/syn
SYN_NETLIST := $(SYN_DIR)/$(DESIGN).v
SYN_REF     := $(SYN_DIR)/$(DESIGN).ref.v
SYN_RESETS  := core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3 ring_rst_n
SYN_INPUTS   = $(RTL_FILES) $(SDC_FILES) $(SS_LIBS) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	$(SYNTH_SCRIPT) tools/tools.mk

# $(call synth_env,FOLDER,PARAMETERS)
synth_env = DESIGN=$(DESIGN) SYNTH_DIR=$(1) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	SYNTH_RTL="$(RTL_FILES)" SYNTH_PARAMETERS="$(2)" SYNTH_RESETS="$(SYN_RESETS)" \
	SYNTH_SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR)

synth: $(SYN_NETLIST) $(SYN_REF)

$(SYN_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(SYN_INPUTS),"$(SYNTH_VERSION)" "$(SYNTH_CMD)")

$(SYN_NETLIST): $(SYN_DIR)/inputs.sha
	rm -rf $@ $(SYN_DIR)/stages
	$(call synth_env,$(SYN_DIR),) $(SYNTH_CMD) 2>&1 | tee $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/cell_count.rpt

$(SYN_REF): $(SYN_DIR)/inputs.sha
	rm -f $@ $@.boxes
	$(SYNTH_REF_CMD) --findings $@.found -o $@ $(RTL_FILES) 2>&1 | tee $(SYN_DIR)/reference.log

# Trial synthesis at another calendar depth: make syn-trial DEPTH=24
DEPTH ?= 16
syn-trial:
	rm -rf $(SYN_DIR)/depth$(DEPTH)
	$(call synth_env,$(SYN_DIR)/depth$(DEPTH),CAL_L2_DEPTH=$(DEPTH)) $(SYNTH_CMD) \
		2>&1 | tee $(SYN_DIR)/depth$(DEPTH).log
	cat $(SYN_DIR)/depth$(DEPTH)/cell_count.rpt

# Constraint check and timing of the synthesized netlist at SS, both modes
syn-sta: $(SYN_DIR)/sta/func.rpt $(SYN_DIR)/sta/shift.rpt

.PRECIOUS: $(SYN_DIR)/sta/%.sha

$(SYN_DIR)/sta/%.sha: $(SYN_NETLIST) FORCE
	$(call content_stamp,$(SYN_NETLIST) $(SDC_FILES) $(SS_LIBS) scripts/sta_netlist.tcl,"$*")

$(SYN_DIR)/sta/%.rpt: $(SYN_DIR)/sta/%.sha
	@mkdir -p $(@D)
	DESIGN=$(DESIGN) STA_LIBS="$(SS_LIBS)" STA_NETLIST=$(SYN_NETLIST) STA_SDC=sdc/$*.sdc \
		STA_REPORT=$@ $(STA_CMD) scripts/sta_netlist.tcl 2>&1 | tee $(@:.rpt=.log)

# Equivalence of a netlist with the RTL, by default the placed one:
# make equiv NETLIST=build/syn/chitwan_ipk.v
EQ_DIR              := $(BUILD)/eq
NETLIST             ?= $(PLACED_NETLIST)
EQUIV_REMOVED_PORTS := scan_out
EQUIV_CLOCKS        := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk
EQUIV_CONSTANTS     := scan_en=0 test_mode=0
EQUIV_RESETS        := $(foreach reset,$(SYN_RESETS),$(reset)=0)
EQUIV_RESET_CYCLES  := 16

equiv: $(NETLIST) $(SYN_NETLIST) $(SYN_REF)
	DESIGN=$(DESIGN) EQUIV=$(EQUIV) EQUIV_REFERENCE=$(SYN_REF) EQUIV_STAGES=$(SYN_DIR)/stages \
	EQUIV_LIBS="$(SS_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_CONSTANTS="$(EQUIV_CONSTANTS)" \
	EQUIV_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" EQUIV_RESETS="$(EQUIV_RESETS)" \
	EQUIV_RESET_CYCLES=$(EQUIV_RESET_CYCLES) \
	EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) PYTHON=$(PYTHON) \
		$(EQUIV_RUN) $(NETLIST) $(EQ_DIR)/$(basename $(notdir $(NETLIST)))

# Sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml

early: $(PLACED_DEF)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

early-synth: $(SYN_NETLIST)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(SYN_NETLIST)

# The whole sign-off of release 1.6 (the ECO on release 1.5's layout), its
# own checks, the paths behind the head markers, the masks against release
# 1.5, the ring node's testbench with its mutants, the source checks at
# 0.88888 ns (the 1.125 GHz grade), the new tests' misses on the unmended
# source and on edits of the drain logic, and the clock-gate equivalence, from whatever must be rebuilt; all
# run to their end, and any failing fails the target. A release run records
# its figures: make signoff SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=

signoff: all views sdc-limits
	scripts/ci_steps.sh \
		"$(SIGNOFF) run $(ECO3_CONFIG) -j 8 $(SIGNOFF_ARGS)" \
		"$(MAKE) eco3-checks" \
		"$(MAKE) eco3-masks" \
		"$(MAKE) eco3-paths" \
		"$(MAKE) eco2-ring-bench" \
		"$(MAKE) eco2-ring-mutants" \
		"$(MAKE) eco3-bench-core889 ECO3_CORE889_CHECKS=design,bench" \
		"$(MAKE) eco3-bench-before" \
		"$(MAKE) eco3-drain-mutants" \
		"$(MAKE) equiv-gates"

# The sign-offs of releases 1.4 and 1.5, which main still builds, with the
# steps that went with them
signoff-earlier: all views sdc-limits
	scripts/ci_steps.sh \
		"$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS)" \
		"$(MAKE) checks" \
		"$(MAKE) ring-bench" \
		"$(MAKE) ring-mutants" \
		"$(MAKE) bench-core889" \
		"$(SIGNOFF) run $(ECO2_CONFIG) -j 8 $(SIGNOFF_ARGS)" \
		"$(MAKE) eco2-checks" \
		"$(MAKE) eco2-masks" \
		"$(MAKE) eco2-bench-core889 ECO2_CORE889_CHECKS=design,bench"

# The source checks with core_clk at 0.88888 ns (1.125 GHz), the first speed
# grade, which the same layout serves: the same testbench runs, coverage and
# mutants, from a copy of design.json
CORE889_DESIGN := $(BUILD)/core889/design.json
CORE889_CHECKS ?= design,bench,coverage,mutants

.PHONY: bench-core889 sdc-limits sdc-limits-update

$(CORE889_DESIGN): design.json scripts/design_period.py
	$(PYTHON) scripts/design_period.py design.json --period-ns 0.88888 --out $@

bench-core889: $(CORE889_DESIGN)
	$(SIGNOFF) run signoff/$(DESIGN).core889.toml --only $(CORE889_CHECKS) -j 8 --out $(BUILD)/signoff/core889

# The constraints' figures (sdc/limits.tcl) must equal a fresh run of their
# generator on the specification's limits
sdc-limits:
	$(PYTHON) scripts/gen_sdc_limits.py --check

sdc-limits-update:
	$(PYTHON) scripts/gen_sdc_limits.py

# Continuous integration: the sign-off's source checks, the same on the
# patched copies of releases 1.5 and 1.6 with the ring node's testbench and
# the new tests' misses on the unmended source and on edits of the drain
# logic, the constraints' figures,
# the ring node's testbench, the top-level testbench at 0.88888 ns, the flow
# through placement with its own checks, equivalence of the placed netlist,
# and the early sign-off of the placed layout
CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_ECO2_CHECKS ?= lock,design,bench
CI_ECO3_CHECKS ?= lock,design,bench

ci:
	scripts/ci_steps.sh \
		"$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j 8 --out $(BUILD)/signoff/ci" \
		"$(MAKE) eco2-source" \
		"$(SIGNOFF) run $(ECO2_CONFIG) --only $(CI_ECO2_CHECKS) -j 8 --out $(BUILD)/signoff/ci-eco2" \
		"$(MAKE) eco2-ring-bench" \
		"$(MAKE) eco3-source" \
		"$(SIGNOFF) run $(ECO3_CONFIG) --only $(CI_ECO3_CHECKS) -j 8 --out $(BUILD)/signoff/ci-eco3" \
		"$(MAKE) eco3-bench-before" \
		"$(MAKE) eco3-drain-mutants" \
		"$(MAKE) sdc-limits" \
		"$(MAKE) ring-bench" \
		"$(MAKE) bench-core889 CORE889_CHECKS=design,bench" \
		"$(MAKE) syn-sta" \
		"$(MAKE) place check-floorplan" \
		"$(MAKE) equiv" \
		"$(MAKE) early"

clean-syn:
	rm -rf $(SYN_DIR)

clean-eq:
	rm -rf $(EQ_DIR)

FORCE:

# Layout stages
# The flow may name its last stage in FLOW_LAST, which the default goal builds.
FLOW_MK   ?= flow/flow.mk
FLOW_LAST ?= place
include $(FLOW_MK)
include scripts/checks.mk
include scripts/ring_bench.mk
include scripts/gates_equiv.mk
include scripts/power.mk
include eco/eco2.mk
include eco/eco3.mk

all: synth $(FLOW_LAST)
