# Power of the sign-off's instance table by class, unit, clock domain and
# register group

.PHONY: power-table

POWER_INSTANCES ?= $(BUILD)/signoff/$(DESIGN)/power/instances.tsv
POWER_NETLIST   ?= $(PNR_DIR)/5_final.v
POWER_TABLE     ?= $(BUILD)/power/table.rst
POWER_LEFS      := $(CELL_LEFS) $(MACRO_LEFS)
POWER_CLOCKS    := $(EQUIV_CLOCKS)

# The inputs are not prerequisites, so that the table reads the netlist
# that the last sign-off read and never starts a layout run.
power-table:
	$(PYTHON) scripts/power_table.py --instances $(POWER_INSTANCES) --netlist $(POWER_NETLIST) \
		$(addprefix --lef ,$(POWER_LEFS)) $(addprefix --clock ,$(POWER_CLOCKS)) --out $(POWER_TABLE)
