# Setup and hold slack of the ring node's counter, holding-register and
# response registers at SS and FF, extracted, in functional mode

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set_thread_count $::env(PNR_THREADS)
read_corner_libraries
read_db $::env(DB)
set ::clock_tree_built 1
read_corner_spef $::env(SPEF)
read_flow_constraints
set_case_analysis 0 [get_ports $::scan_enable_port]
set_case_analysis 0 [get_ports $::test_mode_port]

# Register groups: a name pattern of data pins, and the spare flops that an
# ECO gave each group
set groups [list \
    "counters" [get_pins -hierarchical "u_ring.counter\\\[*/D"] \
    "holding register" [get_pins -hierarchical "u_ring.counter_high_hold*/D"] \
    "response" [concat [get_pins -hierarchical "u_ring.reply_data*/D"] [get_pins -hierarchical "u_ring.reply_error*/D"]]]
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    set fh [open $::env(ECO_SPARES)]
    set flops {}
    foreach line [lrange [split [string trim [read $fh]] "\n"] 1 end] {
        set fields [split $line ,]
        if {[string match DFF* [lindex $fields 1]]} {
            lappend flops [get_pins [lindex $fields 0]/D]
        }
    }
    close $fh
    lappend groups "tag and valid bit (spares)" $flops
}

proc worst {pins delay corner} {
    set result ""
    set where ""
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay $delay -corner $corner]
        if {$path eq ""} {
            continue
        }
        set slack [get_property $path slack]
        if {$result eq "" || $slack < $result} {
            set result $slack
            set where [get_full_name $pin]
        }
    }
    if {$result eq ""} {
        error "no timed path to [llength $pins] pins"
    }
    return [list $result $where]
}

set out [open $::env(OUT) w]
puts $out [format "%-28s %5s %11s %11s %11s %11s  %s" group pins "setup SS" "setup FF" "hold SS" "hold FF" \
    "worst setup endpoint at SS"]
foreach {name pins} $groups {
    if {[llength $pins] == 0} {
        error "group $name has no pins"
    }
    lassign [worst $pins max slow] setup_slow where
    lassign [worst $pins max fast] setup_fast -
    lassign [worst $pins min slow] hold_slow -
    lassign [worst $pins min fast] hold_fast -
    puts $out [format "%-28s %5d %11.1f %11.1f %11.1f %11.1f  %s" $name [llength $pins] $setup_slow $setup_fast \
        $hold_slow $hold_fast $where]
}
close $out
