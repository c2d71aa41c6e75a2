# Port arcs of the routed block, in the form a timing model gives them
# Run with PORT_LIBS, PORT_DB, PORT_SPEF, PORT_SDC, PORT_NAMES and PORT_REPORT,
# and optionally PORT_LOAD and PORT_RELEASE.

set status [catch {
    foreach name {PORT_LIBS PORT_DB PORT_SPEF PORT_SDC PORT_NAMES PORT_REPORT} {
        if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
            error "$name is not set"
        }
    }

    foreach lib $::env(PORT_LIBS) {
        read_liberty $lib
    }
    read_db $::env(PORT_DB)

    # The constraints that the hand-off models are written from: propagated
    # clocks and no input drivers, so clock and data ports switch ideally.
    set ::sdc_views 1
    set ::clock_tree_built 1
    read_sdc $::env(PORT_SDC)
    read_spef $::env(PORT_SPEF)
    if {[info exists ::env(PORT_LOAD)] && $::env(PORT_LOAD) ne ""} {
        set_load $::env(PORT_LOAD) [all_outputs]
    }

    # Ports that the model writer releases from case analysis. The SDC gives
    # them no input delay, so each gets one of 0 from every clock. The data
    # delay is the same from any of them, and the capture clock picks the path.
    set released {}
    if {[info exists ::env(PORT_RELEASE)]} {
        set released $::env(PORT_RELEASE)
    }
    foreach port $released {
        unset_case_analysis [get_ports $port]
        foreach clock [all_clocks] {
            set_input_delay 0 -clock $clock -add_delay [get_ports $port]
        }
    }

    proc path_text {args} {
        sta::with_output_to_variable text {
            report_checks {*}$args -format full -digits 3
        }
        return $text
    }

    # Delay and time columns of the first line after line number start whose
    # description matches pattern
    proc columns {lines start pattern what} {
        for {set index $start} {$index < [llength $lines]} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {^\s*(?:(-?[0-9.]+)\s+)?(-?[0-9.]+)\s+(\S.*)$} $line -> delay time description]
                && [regexp -- $pattern $description]} {
                return [list $index $delay $time]
            }
        }
        error "no $what in the path:\n[join $lines \n]"
    }

    # Setup or hold of an input as a model states it: the data delay from
    # the pin against the capturing clock's latency and the flop's own check.
    proc input_check {port delay edge clock} {
        set text [path_text -path_delay $delay -${edge}_from [get_ports $port] -to [get_clocks $clock]]
        if {[string match "*No paths found*" $text]} {
            return {}
        }
        if {![regexp -line {^Endpoint: (\S+)} $text -> endpoint]} {
            error "no endpoint in the path:\n$text"
        }
        set lines [split $text \n]
        set port_line "^\[\\^v\] [string map {[ \\[ ] \\]} $port] \\(in\\)"
        lassign [columns $lines 0 $port_line "port arrival"] index - port_time
        lassign [columns $lines $index {^data arrival time} "data arrival"] index - arrival
        set data_delay [expr {$arrival - $port_time}]

        if {![catch {columns $lines $index {^max_delay} "bound"} found]} {
            lassign $found - bound
            return [list [format %.2f $data_delay] $endpoint "data delay, against a max_delay of $bound"]
        }
        incr index
        lassign [columns $lines $index {^clock network delay} "capture latency"] - latency
        lassign [columns $lines $index {^clock uncertainty} uncertainty] - uncertainty
        lassign [columns $lines $index {^clock reconvergence pessimism} pessimism] - pessimism
        lassign [columns $lines $index {^library (setup|hold|recovery|removal) time} "library check"] - library_check

        # The report gives the setup time negated and the hold time as is.
        if {$delay eq "max"} {
            set figure [expr {$data_delay - $library_check - $latency}]
        } else {
            set figure [expr {$latency + $library_check - $data_delay}]
        }
        return [list [format %.2f $figure] $endpoint \
            [format "data %.2f, latency %.2f, library %.2f, pessimism %.2f, uncertainty %.2f left out" \
                $data_delay $latency $library_check $pessimism $uncertainty]]
    }

    # Clock to output: the arrival at the pin from the clock's edge at its port
    proc output_delay {port delay edge clock} {
        set text [path_text -path_delay $delay -from [get_clocks $clock] -${edge}_to [get_ports $port]]
        if {[string match "*No paths found*" $text]} {
            return {}
        }
        if {![regexp -line {^Startpoint: (\S+)} $text -> startpoint]} {
            error "no startpoint in the path:\n$text"
        }
        set lines [split $text \n]
        lassign [columns $lines 0 {^clock \S+ \((rise|fall) edge\)} "launch edge"] index - edge_time
        lassign [columns $lines $index {^data arrival time} "data arrival"] - - arrival
        return [list [format %.2f [expr {$arrival - $edge_time}]] $startpoint ""]
    }

    # Every arc of the ports, one row per port, check, data edge and clock.
    # A port with no path at all keeps one row without a figure.
    proc port_arcs {} {
        set rows [dict create]
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        foreach port $::env(PORT_NAMES) {
            if {[llength [get_ports $port]] != 1} {
                error "no single port $port"
            }
            if {[get_property [get_ports $port] direction] eq "input"} {
                set checks {setup max hold min}
            } else {
                set checks {clock_to_output_late max clock_to_output_early min}
            }
            set found 0
            foreach {check delay} $checks {
                foreach edge {rise fall} {
                    foreach clock $clocks {
                        if {[string match clock_to_output* $check]} {
                            set arc [output_delay $port $delay $edge $clock]
                        } else {
                            set arc [input_check $port $delay $edge $clock]
                        }
                        if {[llength $arc]} {
                            dict set rows [list $port $check $edge $clock] $arc
                            incr found
                        }
                    }
                }
            }
            if {!$found} {
                dict set rows [list $port none "" ""] [list "" "" "no path"]
            }
        }
        return $rows
    }

    # Once with the SDC's on-chip variation, as the input checks of a model
    # hold it, and once without, as its output arcs do
    set derated [port_arcs]
    set_timing_derate -early 1.0
    set_timing_derate -late 1.0
    set plain [port_arcs]

    set report [open $::env(PORT_REPORT).partial w]
    puts $report "port,arc,edge,clock,block_ps,no_derate_ps,path_end,note"
    dict for {key arc} $derated {
        lassign $arc figure path_end note
        set no_derate ""
        if {[dict exists $plain $key]} {
            set no_derate [lindex [dict get $plain $key] 0]
        }
        puts $report [join [list {*}$key $figure $no_derate $path_end "\"$note\""] ,]
    }
    dict for {key arc} $plain {
        if {![dict exists $derated $key]} {
            puts $report [join [list {*}$key "" [lindex $arc 0] [lindex $arc 1] "\"found without derates only\""] ,]
        }
    }
    close $report
    file rename -force $::env(PORT_REPORT).partial $::env(PORT_REPORT)
    puts "port_timing: [dict size $derated] arcs of [llength $::env(PORT_NAMES)] ports written to $::env(PORT_REPORT)"
} message]

if {$status} {
    puts "port_timing: ERROR $message"
    exit 1
}
exit 0
