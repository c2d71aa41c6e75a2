# Clock skew and insertion delay of chitwan_ipk, one corner of a routed layout
# Run in openroad with TECH_LEF, CELL_LEFS, MACRO_LEFS, CLOCK_DEF, CLOCK_SPEF,
# CLOCK_LIBS, CLOCK_CORNER, CLOCK_SDC, CLOCK_NAMES, CLOCK_MAX_SKEW,
# CLOCK_MAX_LATENCY (ps), CLOCK_MIN_SPARES and CLOCK_REPORT.

set clock_gate_pattern ICG*

set failures {}
proc fail {message} {
    global failures
    lappend failures $message
}

set status [catch {
    foreach name {TECH_LEF CELL_LEFS MACRO_LEFS CLOCK_DEF CLOCK_SPEF CLOCK_LIBS CLOCK_CORNER CLOCK_SDC
                  CLOCK_NAMES CLOCK_MAX_SKEW CLOCK_MAX_LATENCY CLOCK_MIN_SPARES CLOCK_REPORT} {
        if {![info exists ::env($name)]} {
            error "$name is not set"
        }
    }
    set corner $::env(CLOCK_CORNER)
    set max_skew $::env(CLOCK_MAX_SKEW)
    set max_latency $::env(CLOCK_MAX_LATENCY)
    set min_spares $::env(CLOCK_MIN_SPARES)
    foreach file [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(CLOCK_DEF) \
                      $::env(CLOCK_SPEF) $::env(CLOCK_LIBS) $::env(CLOCK_SDC)] {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # Layout, libraries and parasitics
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    foreach lib $::env(CLOCK_LIBS) {
        read_liberty $lib
    }
    read_def $::env(CLOCK_DEF)
    read_spef $::env(CLOCK_SPEF)

    # Constraints with the tree built
    # The tree's own delays are measured, so the OCV derates of the
    # constraints are taken off again.
    set clock_tree_built 1
    read_sdc $::env(CLOCK_SDC)
    set_propagated_clock [all_clocks]
    unset_timing_derate

    # Sinks of every clock
    # Registers are found by their clock-to-output arcs. A macro's write
    # clock has no such arc, so every clock pin of a macro is added apart.
    # Clock gates pass the clock on and are part of the tree.
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macro_masters [$master getName]
            }
        }
    }
    set sinks [dict create]
    foreach clock [all_clocks] {
        dict set sinks [get_full_name $clock] [dict create]
    }
    if {[lsort [dict keys $sinks]] ne [lsort $::env(CLOCK_NAMES)]} {
        error "the constraints define the clocks [lsort [dict keys $sinks]], not $::env(CLOCK_NAMES)"
    }
    foreach clock [dict keys $sinks] {
        foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[string match $clock_gate_pattern $master] || $master in $macro_masters} {
                continue
            }
            dict set sinks $clock [get_full_name $pin] [list register $pin]
        }
    }
    set macro_cells {}
    foreach master $macro_masters {
        set macro_cells [concat $macro_cells [get_cells -quiet -filter "ref_name==$master" *]]
    }
    foreach cell $macro_cells {
        foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set clocks [lmap clock [get_property $pin clocks] {get_full_name $clock}]
            if {[llength $clocks] != 1} {
                error "macro clock pin [get_full_name $pin] is reached by [llength $clocks] clocks"
            }
            dict set sinks [lindex $clocks 0] [get_full_name $pin] [list macro $pin]
        }
    }

    # Latency of every sink
    set rows {}
    foreach clock [lsort [dict keys $sinks]] {
        set rise_edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
        set registers 0
        set macros 0
        set spares 0
        set latest ""
        set earliest ""
        dict for {name sink} [dict get $sinks $clock] {
            lassign $sink kind pin
            set arrival [get_property $pin arrival_max_rise]
            if {![string is double -strict $arrival] || $arrival > 1e6 || $arrival < -1e6} {
                error "no clock arrival at $name ($arrival)"
            }
            set latency [expr {$arrival - $rise_edge}]
            if {$kind eq "macro"} {
                incr macros
            } else {
                incr registers
                if {[string match "spare_*" $name]} {
                    incr spares
                }
            }
            if {$latest eq "" || $latency > [lindex $latest 0]} {
                set latest [list $latency $name]
            }
            if {$earliest eq "" || $latency < [lindex $earliest 0]} {
                set earliest [list $latency $name]
            }
        }
        set all_edges [llength [all_registers -clock_pins -clock $clock]]
        set rising [llength [all_registers -clock_pins -rise_clock $clock -edge_triggered]]
        if {$all_edges != $rising} {
            fail "$clock has [expr {$all_edges - $rising}] sinks that are no rising-edge registers, which this check does not measure"
        }
        if {$spares == 0} {
            fail "$clock reaches no spare flop at $corner"
        } elseif {$spares < $min_spares} {
            fail "$clock reaches $spares spare flops at $corner, fewer than $min_spares"
        }
        if {$registers + $macros == 0} {
            fail "$clock reaches no register or macro at $corner"
            continue
        }
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        lappend rows [list $clock $registers $macros [lindex $earliest 0] [lindex $latest 0] $skew \
                          [lindex $earliest 1] [lindex $latest 1] $spares]
        if {$skew > $max_skew} {
            fail [format "%s skew %.1f ps at %s is over %s ps" $clock $skew $corner $max_skew]
        }
        if {[lindex $latest 0] > $max_latency} {
            fail [format "%s insertion delay %.1f ps at %s is over %s ps" $clock [lindex $latest 0] $corner $max_latency]
        }
    }

    # Report
    set report [open $::env(CLOCK_REPORT) w]
    puts $report "## $corner"
    puts $report ""
    puts $report [format "%-9s %9s %6s %9s %9s %8s  %s" clock registers macros "min (ps)" "max (ps)" "skew" "earliest and latest sink"]
    set spare_notes {}
    foreach row $rows {
        lassign $row clock registers macros low high skew first last spares
        puts $report [format "%-9s %9d %6d %9.1f %9.1f %8.1f  %s" $clock $registers $macros $low $high $skew $first]
        puts $report [format "%-9s %9s %6s %9s %9s %8s  %s" "" "" "" "" "" "" $last]
        if {$spares > 0} {
            lappend spare_notes "$clock: $spares"
        }
    }
    puts $report ""
    if {[llength $spare_notes] > 0} {
        puts $report "Registers include spare flops (spare_*, by name), measured like the others: [join $spare_notes {, }]"
        puts $report ""
    }
    foreach message $failures {
        puts $report "FAIL $message"
    }
    close $report
} message]

if {$status} {
    puts "check_clock_tree: ERROR $message"
    puts $::errorInfo
    if {[info exists ::env(CLOCK_REPORT)]} {
        set report [open $::env(CLOCK_REPORT) w]
        puts $report "ERROR $message"
        close $report
    }
    exit 1
}
foreach message $failures {
    puts "check_clock_tree: FAIL $message"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check_clock_tree: PASS at $corner"
exit 0
