# chitwan_ipk, functional mode (ps, fF)

# Clock table: period, setup uncertainty and hold uncertainty of each clock,
# from the specification's limits
source [file join [file dirname [info script]] limits.tcl]
set clock_table $limits_clock_table(func)

source [file join [file dirname [info script]] clocks.tcl]

# Scan off and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] crossings.tcl]
