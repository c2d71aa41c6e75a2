# Sign-off configuration of release 1.2: the metal-only ECO on the release
# 1.1 layout that makes the ring counters saturate

include = "signoff/chitwan_ipk.common.toml"
design = "build/eco1/design.json"

# files.synth is the patched RTL synthesized, so that equiv proves the ECO
# netlist equal to it register by register
[files]
synth = "build/eco1/syn/chitwan_ipk.v"
def = "build/eco1/pnr/6_final.def"
gds = "build/eco1/pnr/6_final.gds"

# A metal-only change keeps every base layer, every cell in its place and
# the clock trees. Only the cut, M1 pad and wire layers that the ECO routes
# on may differ.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.2 is made from the release 1.1 base masks"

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
