# The testbench, coverage and mutants with core_clk at 0.8 ns (1.25 GHz),
# the next speed grade. Only the source checks apply: the layout is timed
# at the period of design.json. make bench-core800 writes the design file.

include = "signoff/chitwan_ipk.common.toml"
name = "chitwan_ipk-core800"
design = "build/core800/design.json"
