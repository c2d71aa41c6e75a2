# The patched copy's testbench, coverage and mutants with core_clk at
# 0.88888 ns (1.125 GHz). make eco3-bench-core889 writes the design file.

include = "signoff/chitwan_ipk.common.toml"
name = "chitwan_ipk-eco3-core889"
design = "build/eco3/core889/design.json"
