# Sign-off configuration of the block chitwan_ipk: the implementation's part

include = "signoff/chitwan_ipk.common.toml"
design = "design.json"

[files]
synth = "build/syn/chitwan_ipk.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

# Power in standard cells: at least 20% below the 16.911 mW of the
# release 1.3 base layout (run base-1.3), on the same workload run
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 13.529
