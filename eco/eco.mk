# ECO 1 of release 1.2 on the release 1.1 layout: saturating ring counters
# Included by the top Makefile after the flow and the checks. The release
# 1.1 sources stay as they are; the patches below change a copy of them.

.PHONY: eco1-source eco1-synth eco1 eco1-checks eco1-handoff eco1-signoff

ECO1_DIR     := $(BUILD)/eco1
ECO1_SOURCE  := $(ECO1_DIR)/source
ECO1_PATCHES := eco/rtl.patch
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
