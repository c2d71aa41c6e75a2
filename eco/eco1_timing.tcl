# Arrival and slack at SS of every output and data pin, for the ECO plan

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set_thread_count $::env(PNR_THREADS)
read_corner_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
foreach pin [get_pins -hierarchical *] {
    set name [get_full_name $pin]
    if {[get_property $pin direction] ne "output" && ![string match */D $name]} {
        continue
    }
    set arrival [get_property $pin arrival_max]
    set slack [get_property $pin slack_max]
    if {$arrival eq "" || $slack eq ""} {
        continue
    }
    puts $out "$name $arrival $slack"
}
close $out
