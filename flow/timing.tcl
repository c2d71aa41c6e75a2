# Corners, constraints and reports for the stages after placement

# Corners
# Setup is repaired at SS and hold at FF and SS, with the macros' own
# views at each corner.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib $::env(PNR_LIBS) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(PNR_FAST_LIBS) {
        read_liberty -corner fast $lib
    }
}

# Constraints
# The functional SDC is read with scan_en and test_mode released from their
# case analysis, so that the shift paths through the scan inputs get setup
# and hold repair too. Each sign-off mode then holds them at its own value.
proc read_flow_constraints {} {
    read_sdc $::env(PNR_SDC)
    unset_case_analysis [get_ports $::scan_enable_port]
    unset_case_analysis [get_ports $::test_mode_port]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer $::clock_estimate_layer
}

# Constraints against timing with wires
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read (Port budgets, in the specification's
# timing section). Read before the parasitics, it picks that register from
# arrivals without wires, and its arrival with wires can stand several ps
# off the mean: the ports' hold and setup were then timed against another
# reference than sign-off's. So each stage reads the constraints again once
# its parasitics are in place, and the macro hold margin after them.
proc read_flow_constraints_timed {} {
    read_flow_constraints
    add_macro_hold_margin
}

# Extracted parasitics, read for each corner
proc read_corner_spef {file_name} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file_name
    }
}

# Hold margin at the macro inputs
# A clock pin's own uncertainty replaces its clock's, so each macro clock
# pin gets the largest hold uncertainty of the clock table plus the margin.
# Only the repair stages read it; sign-off times the macros as their views
# say.
proc add_macro_hold_margin {} {
    set hold 0.0
    dict for {name figures} $::clock_table {
        set hold [expr {max($hold, [lindex $figures 2])}]
    }
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $pins] == 0} {
        error "no macro clock pins for the hold margin"
    }
    set_clock_uncertainty -hold [expr {$hold + $::macro_hold_margin}] [get_pins $pins]
    puts "Hold margin: $::macro_hold_margin ps at [llength $pins] macro clock pins"
}

# Worst slack, total negative slack and failing endpoints per capturing clock
proc slack_by_clock {delay corner} {
    set table [dict create]
    foreach clock [all_clocks] {
        dict set table [get_property $clock full_name] [list "" 0.0 0]
    }
    foreach path_end [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 -endpoint_path_count 1] {
        set clock [get_property $path_end endpoint_clock]
        if {$clock eq "NULL" || $clock eq ""} {
            continue
        }
        set name [get_property $clock full_name]
        set slack [get_property $path_end slack]
        lassign [dict get $table $name] worst total failing
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
        if {$slack < 0.0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        dict set table $name [list $worst $total $failing]
    }
    return $table
}

proc write_slack_report {file_name title} {
    set report [open $file_name w]
    foreach {delay corner check} {max slow Setup min fast Hold min slow Hold} {
        puts $report "# $check at $corner, $title (ps)"
        puts $report [format "%-10s %10s %12s %8s" clock wns tns failing]
        dict for {name row} [slack_by_clock $delay $corner] {
            lassign $row worst total failing
            puts $report [format "%-10s %10s %12.1f %8d" $name [expr {$worst eq "" ? "-" : [format %.1f $worst]}] $total $failing]
        }
        puts $report ""
    }
    close $report
}

# Clock latency per clock and corner, at register and macro clock pins, as
# the timer reports it (derates included): earliest and latest rising
# arrival and their spread, and the skew between registers joined by a path
proc clock_figures {clock corner} {
    sta::with_output_to_variable text {
        report_clock_latency -corner $corner -clock $clock
    }
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $text -> earliest latest spread]} {
        error "no rising latency for $clock at $corner"
    }
    sta::with_output_to_variable text {
        report_clock_skew -corner $corner -clock $clock -digits 2
    }
    set skew ""
    regexp {\n\s*([-0-9.]+) setup skew} $text -> skew
    return [list $earliest $latest $spread $skew]
}

proc write_clock_report {file_name title} {
    set report [open $file_name w]
    puts $report "# Clock latency at register and macro clock pins, $title (ps)"
    puts $report "# skew is the setup skew between registers joined by a path, uncertainty included"
    puts $report [format "%-10s %-6s %9s %9s %8s %8s" clock corner earliest latest spread skew]
    foreach corner {slow fast} {
        foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
            lassign [clock_figures $clock $corner] earliest latest spread skew
            puts $report [format "%-10s %-6s %9.1f %9.1f %8.1f %8s" $clock $corner $earliest $latest $spread $skew]
        }
    }

    puts $report ""
    puts $report "# Macro clock pins: earliest and latest arrival over both corners (ps)"
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
                continue
            }
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            puts $report [format "%-36s %-10s %9.1f %9.1f" [get_full_name $pin] [[$iterm getNet] getName] \
                [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
    close $report
}

proc worst_slack_at {delay corner} {
    set path_ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
        error "no $delay paths at $corner"
    }
    return [get_property [lindex $path_ends 0] slack]
}

# Markers in a report of the router's checker
proc routing_violations {file_name} {
    set report [open $file_name]
    set text [read $report]
    close $report
    set count [regexp -all -line {^\s*violation type} $text]
    if {$count == 0 && [string trim $text] ne ""} {
        error "cannot read $file_name"
    }
    return $count
}
