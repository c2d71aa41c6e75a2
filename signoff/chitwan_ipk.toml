# Sign-off configuration of the block chitwan_ipk: the implementation's part

include = "signoff/chitwan_ipk.common.toml"
design = "design.json"

[files]
synth = "build/syn/chitwan_ipk.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Power in standard cells at the 1.25 GHz grade: release 1.3's bar of
# 13.529 mW (20% below the 16.911 mW of run base-1.3) scaled with the core
# clock, 13.529 x 1.25 / 1.125, on the same workload run
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 15.03
