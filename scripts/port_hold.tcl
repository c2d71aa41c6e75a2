# Hold at the scan inputs as the flow times them, in two orders
#
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. This script reads the final database
# and its parasitics at both corners, and reports the worst hold from each
# named port at the fast corner, once with the constraints read before the
# parasitics (the order of release 1.3's flow) and once read again after
# them (the order of this flow). Sign-off reads the parasitics first, one
# corner a session.
#
# Environment: PORT_HOLD_DB, PORT_HOLD_SPEF, PORT_HOLD_PORTS (port names),
# PORT_HOLD_REPORT, and the flow's own (PNR_LIBS, PNR_FAST_LIBS, PNR_SDC).

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

read_corner_libraries
read_db $::env(PORT_HOLD_DB)
set ::clock_tree_built 1

proc port_hold {port} {
    set ends [find_timing_paths -path_delay min -corner fast -from [get_ports $port]]
    if {[llength $ends] == 0} {
        error "port_hold: no hold path from $port"
    }
    set end [lindex $ends 0]
    list [get_property $end slack] [get_full_name [get_property $end endpoint]]
}

set rows {}
read_flow_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $::env(PORT_HOLD_SPEF)
}
foreach port $::env(PORT_HOLD_PORTS) {
    dict set rows $port before [port_hold $port]
}
read_flow_constraints
foreach port $::env(PORT_HOLD_PORTS) {
    dict set rows $port after [port_hold $port]
}

set out [open $::env(PORT_HOLD_REPORT) w]
puts $out "# Hold at FF from each port (ps): constraints read before and after the parasitics"
puts $out "# [file normalize $::env(PORT_HOLD_DB)], [file normalize $::env(PORT_HOLD_SPEF)]"
puts $out [format "%-14s %9s %9s  %s" port before after endpoint]
dict for {port views} $rows {
    lassign [dict get $views before] before endpoint
    lassign [dict get $views after] after
    puts $out [format "%-14s %9.2f %9.2f  %s" $port $before $after $endpoint]
}
close $out
puts "port_hold: wrote $::env(PORT_HOLD_REPORT)"
