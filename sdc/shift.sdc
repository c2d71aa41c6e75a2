# chitwan_ipk, scan shift mode (ps, fF)

# Every chain shifts at 250 MHz, as the specification's limits give.
source [file join [file dirname [info script]] limits.tcl]
set clock_table $limits_clock_table(shift)

source [file join [file dirname [info script]] clocks.tcl]

# Shift, with the reset synchronizers bypassed so that reset pins act directly
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
