# Proof of the state loop and packer miter, and the bounded run of the controls

[tasks]
prove
control

[options]
prove:
mode prove
timeout @TIMEOUT@
control:
mode bmc
depth @DEPTH@
timeout @TIMEOUT@
--

[engines]
prove:
abc pdr
control:
smtbmc yices
--

[script]
read_json golden.json
read_json candidate.json
read_verilog -formal miter.sv
prep -top gates_miter

[files]
golden.json
candidate.json
miter.sv
