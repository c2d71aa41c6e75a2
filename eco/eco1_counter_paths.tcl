# Setup and hold slack of the ring counters' data pins, by counter, for the
# ECO record: setup at SS, hold at FF, extracted

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set_thread_count $::env(PNR_THREADS)
read_corner_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
read_spef $::env(SPEF)

set out [open $::env(OUT) w]
puts $out [format "%-10s %14s %14s  %s" counter "setup SS (ps)" "hold FF (ps)" "worst setup endpoint"]
for {set k 0} {$k < 4} {incr k} {
    set pins [get_pins -hierarchical "u_ring.counter\\\[$k\\\]*/D"]
    if {[llength $pins] != 16} {
        error "counter $k has [llength $pins] data pins"
    }
    set setup ""
    set hold ""
    set worst ""
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay max -corner slow]
        set slack [get_property $path slack]
        if {$setup eq "" || $slack < $setup} {
            set setup $slack
            set worst [get_full_name $pin]
        }
        set path [find_timing_paths -to $pin -path_delay min -corner fast]
        set slack [get_property $path slack]
        if {$hold eq "" || $slack < $hold} {
            set hold $slack
        }
    }
    puts $out [format "%-10s %14.1f %14.1f  %s" "counter $k" $setup $hold $worst]
}
close $out
