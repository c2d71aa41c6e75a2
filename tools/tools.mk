# Tool names and command lines
# Files outside tools/ reach a tool only through these variables.

SYNTH    ?= gatesyn
PNR      ?= laypnr
SIM      ?= poppy
EQUIV    ?= eqcheck
OPENROAD ?= openroad
STA      ?= sta
YOSYS    ?= yosys
SBY      ?= sby
SIGNOFF  ?= signoff
PYTHON   ?= python3

# Threads, pinned
SYNTH_THREADS    ?= 4
EQUIV_THREADS    ?= 4
PNR_THREADS      ?= 8
OPENROAD_THREADS ?= 4

# Versions, one line a tool, for stage stamps
SYNTH_VERSION = $(shell $(SYNTH) --version)
PNR_VERSION   = $(shell $(PNR) --version)
SIM_VERSION   = $(shell $(SIM) --version)
EQUIV_VERSION = $(shell $(EQUIV) --version)

# Synthesis
# tools/synth.tcl takes its inputs from the environment: DESIGN, SYNTH_DIR,
# SYNTH_THREADS, SYNTH_LIBS, SYNTH_LEFS, SYNTH_RTL, SYNTH_PARAMETERS,
# SYNTH_RESETS, SYNTH_SDC and SIGNOFF_SDC_DIR.
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD    = $(SYNTH) $(SYNTH_SCRIPT)

# Reference of the RTL for the equivalence check: a flat word-level netlist
# of the sources. The scan outputs are left out, since the chains are
# stitched in layout. The recipe adds the findings, output and sources.
SYNTH_REF_CMD = $(SYNTH) ref --top $(DESIGN) --threads $(SYNTH_THREADS) \
	$(addprefix --lib ,$(SYNTH_LIBS)) \
	$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
	$(addprefix -G ,$(SYNTH_PARAMETERS))

# Place and route, and OpenROAD: the Tcl script is the last word
PNR_CMD      = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
OPENROAD_CMD = $(OPENROAD) -no_init -no_splash -threads $(OPENROAD_THREADS) -exit
STA_CMD      = $(STA) -no_init -no_splash -exit

# Equivalence: tools/eqcheck_run.sh NETLIST FOLDER, with the reference, the
# synthesis stages and the job settings from the environment. A passing
# check takes under a minute, and a fault can use the whole budget.
EQUIV_RUN      = tools/eqcheck_run.sh
EQUIV_BUDGET_S ?= 600

.PHONY: eqcheck
eqcheck: equiv

# Clock-gate equivalence: tools/eqcheck_gates.sh FOLDER for each unit that
# eqcheck decides (make equiv-gates), with the unit's settings from the
# environment. tools/gates_synth.tcl synthesizes the candidate.
EQUIV_GATES_RUN = tools/eqcheck_gates.sh

# Simulation: sources and options follow
SIM_CMD = $(SIM) sim

# Unit testbenches, in four states: the recipe adds the top module and then
# the sources. A small unit runs fastest on one thread.
SIM_BENCH_THREADS ?= 1
SIM_BENCH_CMD = $(SIM_CMD) --timescale 1ns/1ps --threads $(SIM_BENCH_THREADS) --top
