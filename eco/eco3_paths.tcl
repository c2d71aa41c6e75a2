# Setup and hold slack of the registers behind the lanes' head markers at
# SS and FF, extracted, in functional mode, and of the paths from them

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
    "lock state" [concat [get_pins -hierarchical "u_deskew.locked*/D"] [get_pins -hierarchical "u_deskew.missed_once*/D"] \
        [get_pins -hierarchical "u_deskew.expected*/D"] [get_pins -hierarchical "u_deskew.position*/D"] \
        [get_pins -hierarchical "u_deskew.in_flight*/D"] [get_pins -hierarchical "u_deskew.credit_ok*/D"]] \
    "lane read side" [concat [get_pins -hierarchical "u_lane*.read_pointer*/D"] [get_pins -hierarchical "u_lane*.read_gray*/D"] \
        [get_pins -hierarchical "u_lane*.fetch_pointer*/D"] [get_pins -hierarchical "u_lane*.head_*/D"]] \
    "calendar" [get_pins -hierarchical "u_calendar.*/D"]]
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
    set fh [open $::env(ECO_SPARES)]
    set flops {}
    foreach line [lrange [split [string trim [read $fh]] "\n"] 1 end] {
        set fields [split $line ,]
        if {[string match DFF* [lindex $fields 1]] && [string match "*drain flag*" $line]} {
            lappend flops [get_pins [lindex $fields 0]/D]
        }
    }
    close $fh
    lappend groups "drain flags (spares)" $flops
}

proc worst {pins delay corner} {
    set result ""
    set where ""
    foreach pin $pins {
        foreach path [find_timing_paths -to $pin -path_delay $delay -corner $corner] {
            set slack [get_property $path slack]
            if {$result eq "" || $slack < $result} {
                set result $slack
                set where [get_full_name $pin]
            }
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

# Paths from the head marker registers, through the masked markers after
# the ECO
set starts [get_pins -hierarchical "u_lane*.head_marker*/CLK"]
if {[llength $starts] != 4} {
    error "[llength $starts] head marker registers found"
}
foreach {delay corner label} {max slow "setup SS" min fast "hold FF"} {
    set worst ""
    foreach path [find_timing_paths -from $starts -path_delay $delay -corner $corner -group_path_count 100] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
            set worst $path
        }
    }
    if {$worst eq ""} {
        error "no timed path from the head marker registers"
    }
    puts $out [format "from the head markers, %s: %.1f ps to %s" $label [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
}
close $out
