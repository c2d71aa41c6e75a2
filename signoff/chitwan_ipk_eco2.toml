# Sign-off configuration of release 1.5: the metal-only ECO on the release
# 1.4 layout that gives the counters' holding register a tag and a valid bit

include = "signoff/chitwan_ipk.common.toml"
name = "chitwan_ipk-eco2"
design = "build/eco2/design.json"

# files.synth is the patched RTL synthesized, so that equiv proves the ECO
# netlist equal to it register by register
[files]
synth = "build/eco2/syn/chitwan_ipk.v"
def = "build/eco2/pnr/6_final.def"
gds = "build/eco2/pnr/6_final.gds"

# A metal-only change keeps every base layer, every cell in its place and
# the clock trees. The ECO routes on M2 and M3 alone, so V1, M2, V2 and M3
# may differ; every layer from V3 up is held. M1 keeps its shapes in the GDS
# too (the new V1 pads lie inside the cells' M1 pins), but this check counts
# the pad of each new V1 as an M1 change, so M1 is left off the list and
# held by make eco2-masks instead.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.5 is made from the release 1.4 base masks"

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
