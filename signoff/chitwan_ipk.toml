# Sign-off configuration of the block chitwan_ipk: the implementation's part

include = "signoff/chitwan_ipk.common.toml"
design = "design.json"

[files]
synth = "build/syn/chitwan_ipk.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"
