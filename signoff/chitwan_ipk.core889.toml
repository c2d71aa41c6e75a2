# The testbench, coverage and mutants with core_clk at 0.88888 ns
# (1.125 GHz), the first speed grade, which the 1.25 GHz layout also serves.
# Only the source checks apply: the layout is timed at the period of
# design.json. make bench-core889 writes the design file.

include = "signoff/chitwan_ipk.common.toml"
name = "chitwan_ipk-core889"
design = "build/core889/design.json"
