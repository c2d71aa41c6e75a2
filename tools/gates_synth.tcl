# Synthesis of one unit for the clock-gate equivalence (gatesyn script, started by tools/eqcheck_gates.sh)

set top $::env(GATES_TOP)
set out $::env(GATES_SYNTH_DIR)
file mkdir $out

set_thread_count $::env(GATES_THREADS)

read_liberty $::env(GATES_LIBS)

# Registers and clock gates as written, as in tools/synth.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set parameters {}
foreach setting $::env(GATES_PARAMETERS) {
    lappend parameters -parameter $setting
}
set_reset_inputs $::env(GATES_RESET_INPUTS)
read_rtl -top $top {*}$parameters $::env(GATES_RTL)

# No constraints: the netlist only serves the proof.
synthesize -stages $out/stages
write_netlist $out/$top.v
