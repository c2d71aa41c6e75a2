# Sign-off configuration of release 1.6: the metal-only ECO on the release
# 1.5 layout in which a lane that overflowed drops the words it holds before
# its markers count in the search

include = "signoff/chitwan_ipk.common.toml"
name = "chitwan_ipk-eco3"
design = "build/eco3/design.json"

# files.synth is the patched RTL synthesized, so that equiv proves the ECO
# netlist equal to it register by register
[files]
synth = "build/eco3/syn/chitwan_ipk.v"
def = "build/eco3/pnr/6_final.def"
gds = "build/eco3/pnr/6_final.gds"

# Held against release 1.5 as release 1.5 was against release 1.4: the ECO
# routes on M2 and M3 alone, every layer from V3 up is held, and M1 is held
# by make eco3-masks, since this check counts the pad of each new V1 as an
# M1 change.
[frozen]
start = "build/eco2/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.6 is made from the release 1.5 masks, whose base layers are those of release 1.4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.03
