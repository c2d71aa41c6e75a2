# Layout stages: floorplan and placement, their check and picture
# Included by the top Makefile, which names the kit's files, the libraries,
# the tools (tools/tools.mk) and content_stamp.

.PHONY: floorplan place check-floorplan pnr-images pnr-ir pnr-clock-power clean-pnr

PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYN_NETLIST)
PNR_SDC     ?= $(SDC_FUNC)
PNR_IMAGE_WIDTH ?= 800

PNR_ENV = DESIGN=$(DESIGN) PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
	PNR_THREADS=$(PNR_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) TECH_LEF=$(TECH_LEF) \
	CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" PNR_LIBS="$(SS_LIBS)"
VIEW_ENV = TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)"

FLOORPLAN_INPUTS = $(PNR_NETLIST) $(SDC_FILES) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SS_LIBS) \
	flow/settings.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
	$(PLATFORM_DIR)/openRoad/make_tracks.tcl tools/tools.mk
PLACE_INPUTS = $(PNR_DIR)/1_floorplan.odb $(SDC_FILES) $(SS_LIBS) \
	flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(PLATFORM_DIR)/setRC.tcl \
	tools/tools.mk

floorplan: $(PNR_DIR)/1_floorplan.odb

place: $(PNR_DIR)/2_place.odb

# Floorplan: outline, macros, pins, reserved bands, taps, grid and scan flops
$(PNR_DIR)/floorplan.sha: $(PNR_NETLIST) FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)")

$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/floorplan.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def
	$(PNR_ENV) $(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/1_floorplan.log

# Placement: global placement, scan chains, placement again, repair and
# legalization, with timing and congestion reports
$(PNR_DIR)/place.sha: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(PLACE_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)")

$(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt &: $(PNR_DIR)/place.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/2_place.odb $(PNR_DIR)/2_place.def $(PNR_DIR)/2_place.v $(PNR_DIR)/scan_chains.txt
	$(PNR_ENV) $(PNR_CMD) flow/place.tcl 2>&1 | tee $(PNR_DIR)/logs/2_place.log

# Floorplan and scan targets, on both stages' DEF
check-floorplan: $(PNR_DIR)/1_floorplan.def $(PNR_DIR)/2_place.def $(PNR_DIR)/scan_chains.txt
	$(VIEW_ENV) CHECK_STAGE=floorplan CHECK_DEF=$(PNR_DIR)/1_floorplan.def CHECK_SETTINGS=flow/settings.tcl \
		$(OPENROAD_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_floorplan.log
	$(VIEW_ENV) CHECK_STAGE=place CHECK_DEF=$(PNR_DIR)/2_place.def CHECK_SETTINGS=flow/settings.tcl \
		CHECK_CHAINS=$(PNR_DIR)/scan_chains.txt \
		$(OPENROAD_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(PNR_DIR)/logs/check_place.log

# Pictures
pnr-images: $(PNR_DIR)/images/1_floorplan.png $(PNR_DIR)/images/2_place.png

$(PNR_DIR)/images/%.png: $(PNR_DIR)/%.def scripts/layout_image.tcl
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(VIEW_ENV) IMAGE_DEF=$< IMAGE_FILE=$@ IMAGE_WIDTH=$(PNR_IMAGE_WIDTH) QT_QPA_PLATFORM=offscreen \
		$(OPENROAD_CMD) scripts/layout_image.tcl 2>&1 | tee $(PNR_DIR)/logs/image_$*.log

# Static drop of the grid at typical, with every macro at full access rate,
# fed at the M9 supply pins; an estimate for sizing the straps
PNR_MACRO_MW ?= 2.0
PNR_SUPPLY_V ?= 0.7

pnr-ir: $(PNR_DIR)/2_place.def scripts/ir_estimate.tcl
	@mkdir -p $(PNR_DIR)/logs
	$(VIEW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) IR_DEF=$(PNR_DIR)/2_place.def IR_LIBS="$(TT_LIBS)" IR_SDC=$(PNR_SDC) \
		IR_DIR=$(PNR_DIR)/ir IR_MACRO_MW=$(PNR_MACRO_MW) IR_SUPPLY_V=$(PNR_SUPPLY_V) \
		$(OPENROAD_CMD) scripts/ir_estimate.tcl 2>&1 | tee $(PNR_DIR)/logs/ir_estimate.log

# Power of the clock network of a stage at TT, for judging tree changes
# before routing: make pnr-clock-power POWER_STAGE=3_cts
POWER_STAGE ?= 3_cts
POWER_CLOCK_LAYER ?= M5

# Hold at FF from the scan inputs, with the constraints read before and
# after the parasitics (scripts/port_hold.tcl): make port-hold
PORT_HOLD_PORTS ?= $(foreach n,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_in[$(n)])
port-hold: scripts/port_hold.tcl
	@mkdir -p $(BUILD)/checks
	$(PNR_LATE_ENV) PORT_HOLD_DB=$(PNR_DIR)/5_final.odb PORT_HOLD_SPEF=$(PNR_DIR)/5_final.spef \
		PORT_HOLD_PORTS="$(PORT_HOLD_PORTS)" PORT_HOLD_REPORT=$(BUILD)/checks/port_hold.rpt \
		$(PNR_CMD) scripts/port_hold.tcl
	@cat $(BUILD)/checks/port_hold.rpt

pnr-clock-power: $(PNR_DIR)/$(POWER_STAGE).def scripts/clock_power.tcl
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	$(VIEW_ENV) PLATFORM_DIR=$(PLATFORM_DIR) POWER_DEF=$< POWER_LIBS="$(TT_LIBS)" POWER_SDC=$(PNR_SDC) \
		POWER_CLOCK_LAYER=$(POWER_CLOCK_LAYER) POWER_REPORT=$(PNR_DIR)/reports/clock_power_$(POWER_STAGE).rpt \
		$(OPENROAD_CMD) scripts/clock_power.tcl 2>&1 | tee $(PNR_DIR)/logs/clock_power_$(POWER_STAGE).log
	cat $(PNR_DIR)/reports/clock_power_$(POWER_STAGE).rpt

clean-pnr:
	rm -rf $(PNR_DIR)

# Stages after placement: clock trees, routing, ECO, final database, GDS
# and the views for the top level

.PHONY: cts route eco final gds handoff port-hold

FLOW_LAST := handoff

# The ECO stage repairs what the extracted routes show and the global
# routes did not; the final database starts from its result. PNR_ECO=0
# leaves it out.
PNR_ECO ?= 1
PNR_ROUTED_DB = $(PNR_DIR)/$(if $(filter 1,$(PNR_ECO)),4_eco,4_route).odb
PNR_CLOCK_LAYERS_HOOK ?= tools/hooks/clock_layers.tcl
PNR_CTS_HOOK ?= tools/hooks/cts_options.tcl
HANDOFF_DIR ?= $(BUILD)/handoff
KLAYOUT ?= klayout

PNR_LATE_ENV = $(PNR_ENV) PNR_FAST_LIBS="$(FF_LIBS)" PNR_CTS_HOOK=$(PNR_CTS_HOOK) \
	PNR_CLOCK_LAYERS_HOOK=$(PNR_CLOCK_LAYERS_HOOK) PNR_ROUTED_DB=$(PNR_ROUTED_DB)

LATE_COMMON = $(SDC_FILES) $(SS_LIBS) $(FF_LIBS) flow/settings.tcl flow/timing.tcl \
	$(PLATFORM_DIR)/setRC.tcl tools/tools.mk
CTS_INPUTS   = $(PNR_DIR)/2_place.odb $(LATE_COMMON) flow/cts.tcl $(PNR_CTS_HOOK)
ROUTE_INPUTS = $(PNR_DIR)/3_cts.odb $(LATE_COMMON) flow/route.tcl $(PNR_CLOCK_LAYERS_HOOK) \
	$(PLATFORM_DIR)/rcx_patterns.rules
ECO_INPUTS   = $(PNR_DIR)/4_route.odb $(LATE_COMMON) flow/eco.tcl $(PNR_CLOCK_LAYERS_HOOK) \
	$(PLATFORM_DIR)/rcx_patterns.rules
FINAL_INPUTS = $(PNR_ROUTED_DB) $(LATE_COMMON) flow/finish.tcl $(PLATFORM_DIR)/rcx_patterns.rules

cts: $(PNR_DIR)/3_cts.odb

route: $(PNR_DIR)/4_route.odb

eco: $(PNR_DIR)/4_eco.odb

final: $(PNR_DIR)/5_final.odb

gds: $(PNR_DIR)/6_final.gds $(PNR_DIR)/images/6_final.png

# Clock trees, then repair with the trees' own timing
$(PNR_DIR)/cts.sha: $(PNR_DIR)/2_place.odb FORCE
	$(call content_stamp,$(CTS_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)")

$(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def &: $(PNR_DIR)/cts.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/3_cts.odb $(PNR_DIR)/3_cts.def
	$(PNR_LATE_ENV) $(PNR_CMD) flow/cts.tcl 2>&1 | tee $(PNR_DIR)/logs/3_cts.log

# Global route, repair, fill, detailed route
$(PNR_DIR)/route.sha: $(PNR_DIR)/3_cts.odb FORCE
	$(call content_stamp,$(ROUTE_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)")

$(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route.spef &: $(PNR_DIR)/route.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/4_groute.odb $(PNR_DIR)/4_route.odb $(PNR_DIR)/4_route.def $(PNR_DIR)/4_route.spef
	$(PNR_LATE_ENV) $(PNR_CMD) flow/route.tcl 2>&1 | tee $(PNR_DIR)/logs/4_route.log

# Timing ECO on the routed database
$(PNR_DIR)/eco.sha: $(PNR_DIR)/4_route.odb FORCE
	$(call content_stamp,$(ECO_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)")

$(PNR_DIR)/4_eco.odb $(PNR_DIR)/4_eco.def &: $(PNR_DIR)/eco.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/4_eco.odb $(PNR_DIR)/4_eco.def $(PNR_DIR)/4_eco.spef $(PNR_DIR)/4_eco_before.spef
	$(PNR_LATE_ENV) $(PNR_CMD) flow/eco.tcl 2>&1 | tee $(PNR_DIR)/logs/4_eco.log

# Final database, netlist and parasitics
$(PNR_DIR)/final.sha: $(PNR_ROUTED_DB) FORCE
	$(call content_stamp,$(FINAL_INPUTS),"$(PNR_VERSION)" "$(PNR_CMD)" "$(PNR_ECO)")

$(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(PNR_DIR)/5_final.v $(PNR_DIR)/5_final.spef &: $(PNR_DIR)/final.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/5_final.odb $(PNR_DIR)/5_final.def $(PNR_DIR)/5_final.v $(PNR_DIR)/5_final.spef
	$(PNR_LATE_ENV) $(PNR_CMD) flow/finish.tcl 2>&1 | tee $(PNR_DIR)/logs/5_final.log

# GDS
# The kit's cell layouts are merged into the final DEF by the platform's
# layer map. The macros have no layout and stay black boxes.
GDS_LEFS   = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
GDS_CELLS  = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_INPUTS = $(PNR_DIR)/5_final.def $(GDS_LEFS) $(GDS_CELLS) $(PLATFORM_DIR)/KLayout/asap7.lyt flow/gds_merge.py

$(PNR_DIR)/gds.sha: $(PNR_DIR)/5_final.def FORCE
	$(call content_stamp,$(GDS_INPUTS),"$$($(KLAYOUT) -v)")

$(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds &: $(PNR_DIR)/gds.sha
	@mkdir -p $(PNR_DIR)/logs
	rm -f $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds
	cp $(PNR_DIR)/5_final.def $(PNR_DIR)/6_final.def
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(PNR_DIR)/6_final.def -rd gds_file=$(PNR_DIR)/6_final.gds \
		-rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" \
		-rd black_boxes="$(MACROS)" 2>&1 | tee $(PNR_DIR)/logs/6_gds.log

# Views for the top level: GDS, LEF abstract, netlist, the SDC of both
# modes, and parasitics and Liberty models of both modes at SS, TT and FF
# (one session each), with the pin order read from the routed DEF
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
HANDOFF_ENV = DESIGN=$(DESIGN) PNR_THREADS=$(PNR_THREADS) HANDOFF_DB=$(PNR_DIR)/5_final.odb

# Timing models by mode and corner: the functional ones keep the names of
# release 1.0 (chitwan_ipk_ss), the shift ones name their mode
# (chitwan_ipk_shift_ss). File and library have the same name.
handoff_model = $(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_MODELS_func := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call handoff_model,func,$(corner)).lib)
HANDOFF_MODELS_shift := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call handoff_model,shift,$(corner)).lib)

HANDOFF_FILES = $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN).v \
	$(HANDOFF_DIR)/$(DESIGN)_func.sdc $(HANDOFF_DIR)/$(DESIGN)_shift.sdc $(HANDOFF_DIR)/$(DESIGN)_pins.csv \
	$(HANDOFF_DIR)/$(DESIGN)_spares.csv \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_MODELS_$(mode)))

handoff: $(HANDOFF_FILES) $(PNR_DIR)/images/6_final.png

$(HANDOFF_DIR)/$(DESIGN).gds: $(PNR_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(PNR_DIR)/5_final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).lef: $(PNR_DIR)/5_final.odb flow/handoff.tcl
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=lef HANDOFF_LIBS="$(SS_LIBS)" HANDOFF_FILE=$@ \
		$(PNR_CMD) flow/handoff.tcl 2>&1 | tee $(PNR_DIR)/logs/handoff_lef.log

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(PNR_DIR)/5_final.odb $(SDC_FILES) flow/handoff.tcl
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=sdc HANDOFF_LIBS="$(SS_LIBS)" HANDOFF_SDC=sdc/$*.sdc HANDOFF_FILE=$@ \
		$(PNR_CMD) flow/handoff.tcl 2>&1 | tee $(PNR_DIR)/logs/handoff_$*_sdc.log

# Order along each edge, from the south or west end
$(HANDOFF_DIR)/$(DESIGN)_pins.csv: $(PNR_DIR)/5_final.def scripts/pin_order.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/pin_order.py $< --out $@ --summary $(HANDOFF_DIR)/$(DESIGN)_pin_buses.csv

# Spare cells for the next ECO: place, what each pin is tied to and the
# flops' clocks, every clock of the block needing some. After an ECO,
# HANDOFF_SPARES_USED names its table of used spares, whose cells the table
# marks with their new function.
HANDOFF_SPARES_USED ?=

$(HANDOFF_DIR)/$(DESIGN)_spares.csv: $(PNR_DIR)/5_final.def scripts/spare_table.py $(HANDOFF_SPARES_USED)
	@mkdir -p $(@D)
	$(PYTHON) scripts/spare_table.py $< $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --used ,$(HANDOFF_SPARES_USED)) \
		$(addprefix --clock ,$(EQUIV_CLOCKS)) --out $@

# Sign-off corners and their libraries and extraction models. The kit's
# rules hold a single model, so the three SPEF files carry the same values.
HANDOFF_LIBS_ss = $(SS_LIBS)
HANDOFF_LIBS_tt = $(TT_LIBS)
HANDOFF_LIBS_ff = $(FF_LIBS)
HANDOFF_RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_RC_MODEL_ss = 0
HANDOFF_RC_MODEL_tt = 0
HANDOFF_RC_MODEL_ff = 0

$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(PNR_DIR)/5_final.odb $(HANDOFF_RC_RULES) flow/handoff.tcl
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=spef HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_CORNER=$* \
		HANDOFF_RC_RULES=$(HANDOFF_RC_RULES) HANDOFF_RC_MODEL=$(HANDOFF_RC_MODEL_$*) HANDOFF_FILE=$@ \
		$(PNR_CMD) flow/handoff.tcl 2>&1 | tee $(PNR_DIR)/logs/handoff_$*_spef.log

# Each mode's constraints. The shift SDC holds scan_en at 1, which would
# leave the port without an arc, so the shift models release it and time
# it as a switching input: the chip needs its setup and hold at the end of
# shift. test_mode stays at 1 in shift and scan_en at 0 in func.
HANDOFF_SDC_func = $(SDC_FUNC)
HANDOFF_SDC_shift = $(SDC_SHIFT)
HANDOFF_RELEASE_func =
HANDOFF_RELEASE_shift = scan_en

# $(call handoff_liberty,MODE,CORNER): a timing model from the SDC without
# input drivers, with the corner's libraries and SPEF alone
define handoff_liberty
	@mkdir -p $(@D) $(PNR_DIR)/logs
	$(HANDOFF_ENV) HANDOFF_VIEW=liberty HANDOFF_LIBS="$(HANDOFF_LIBS_$(2))" HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
		HANDOFF_RELEASE="$(HANDOFF_RELEASE_$(1))" HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef \
		HANDOFF_LIBRARY=$(call handoff_model,$(1),$(2)) HANDOFF_FILE=$@ \
		$(PNR_CMD) flow/handoff.tcl 2>&1 | tee $(PNR_DIR)/logs/handoff_$(1)_$(2)_lib.log
endef

$(HANDOFF_MODELS_func): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(PNR_DIR)/5_final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef \
		$(SDC_FILES) flow/handoff.tcl
	$(call handoff_liberty,func,$*)

$(HANDOFF_MODELS_shift): $(HANDOFF_DIR)/$(DESIGN)_shift_%.lib: $(PNR_DIR)/5_final.odb $(HANDOFF_DIR)/$(DESIGN)_%.spef \
		$(SDC_FILES) flow/handoff.tcl
	$(call handoff_liberty,shift,$*)

# Each model's arcs of a few ports beside the block's own timing of the
# same ports, in a session per mode and corner, with the SDC's 2 fF on each
# output. Reset pins cannot be listed, because the block bounds them with
# max_delay and no clock. Input checks must equal the block's with on-chip
# variation. Clock to output is set against the block without it. The
# model writer puts late arcs a little later and early arcs a little
# earlier than the block, and reading between its load points moves a
# figure either way, so an output arc may be pessimistic by a picosecond
# but optimistic by 0.3 ps only.
.PHONY: handoff-compare
HANDOFF_COMPARE_DIR ?= $(HANDOFF_DIR)/compare
HANDOFF_COMPARE_PORTS_func ?= rx_data0[0] seg_ready ring_in_valid scan_in[0] \
	seg_valid seg_data[0] ring_out_valid scan_out[0]
HANDOFF_COMPARE_PORTS_shift ?= scan_en scan_in[0] scan_in[11] scan_in[15] \
	scan_out[0] scan_out[11] scan_out[15]
HANDOFF_COMPARE_LOAD ?= 2
HANDOFF_COMPARE_INPUT_TOLERANCE ?= 0.01
HANDOFF_COMPARE_OUTPUT_TOLERANCE ?= 0.3
HANDOFF_COMPARE_OUTPUT_PESSIMISM ?= 1
HANDOFF_COMPARE_INPUTS = $(PNR_DIR)/5_final.odb $(SDC_FILES) scripts/liberty_arcs.py scripts/port_timing.tcl

handoff-compare: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_COMPARE_DIR)/$(mode)_$(corner).csv))

# $(call handoff_compare,MODE,CORNER): the block's arcs, then the model's
# read at the same ports and the two side by side in the target
define handoff_compare
	@mkdir -p $(@D)
	PORT_LIBS="$(HANDOFF_LIBS_$(2))" PORT_DB=$(PNR_DIR)/5_final.odb PORT_SDC=$(HANDOFF_SDC_$(1)) \
		PORT_SPEF=$(HANDOFF_DIR)/$(DESIGN)_$(2).spef PORT_LOAD=$(HANDOFF_COMPARE_LOAD) \
		PORT_RELEASE="$(HANDOFF_RELEASE_$(1))" \
		PORT_NAMES="$(HANDOFF_COMPARE_PORTS_$(1))" PORT_REPORT=$(@D)/block_$(1)_$(2).csv \
		$(PNR_CMD) scripts/port_timing.tcl 2>&1 | tee $(@D)/block_$(1)_$(2).log
	$(PYTHON) scripts/liberty_arcs.py $< --load $(HANDOFF_COMPARE_LOAD) \
		--pins $(foreach port,$(HANDOFF_COMPARE_PORTS_$(1)),'$(port)') --out $(@D)/model_$(1)_$(2).csv \
		--against $(@D)/block_$(1)_$(2).csv --report $@ \
		--input-tolerance $(HANDOFF_COMPARE_INPUT_TOLERANCE) --output-tolerance $(HANDOFF_COMPARE_OUTPUT_TOLERANCE) \
		--output-pessimism $(HANDOFF_COMPARE_OUTPUT_PESSIMISM)
endef

$(HANDOFF_COMPARE_DIR)/func_%.csv: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_COMPARE_INPUTS)
	$(call handoff_compare,func,$*)

$(HANDOFF_COMPARE_DIR)/shift_%.csv: $(HANDOFF_DIR)/$(DESIGN)_shift_%.lib $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_COMPARE_INPUTS)
	$(call handoff_compare,shift,$*)
