# Port arcs of the routed block, in the form a timing model gives them
# Run with PORT_LIBS, PORT_DB, PORT_SPEF, PORT_SDC, PORT_NAMES and PORT_REPORT,
# and optionally PORT_NO_DERATE.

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

    # PORT_NO_DERATE=1 times without on-chip variation, to see what a
    # model's arc leaves out.
    if {[info exists ::env(PORT_NO_DERATE)] && $::env(PORT_NO_DERATE)} {
        set_timing_derate -early 1.0
        set_timing_derate -late 1.0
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
    proc input_check {port delay edge} {
        set text [path_text -path_delay $delay -${edge}_from [get_ports $port]]
        if {[string match "*No paths found*" $text]} {
            return [list "" "" "no path"]
        }
        regexp -line {^Endpoint: (\S+)} $text -> endpoint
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
    proc output_delay {port delay edge} {
        set text [path_text -path_delay $delay -${edge}_to [get_ports $port]]
        if {[string match "*No paths found*" $text]} {
            return [list "" "" "no path"]
        }
        regexp -line {^Startpoint: (\S+)} $text -> startpoint
        set lines [split $text \n]
        lassign [columns $lines 0 {^clock \S+ \((rise|fall) edge\)} "launch edge"] index - edge_time
        lassign [columns $lines $index {^data arrival time} "data arrival"] - - arrival
        return [list [format %.2f [expr {$arrival - $edge_time}]] $startpoint ""]
    }

    set report [open $::env(PORT_REPORT).partial w]
    puts $report "port,arc,edge,block_ps,path_end,note"
    foreach port $::env(PORT_NAMES) {
        if {[llength [get_ports $port]] != 1} {
            error "no single port $port"
        }
        set direction [get_property [get_ports $port] direction]
        foreach edge {rise fall} {
            if {$direction eq "input"} {
                lassign [input_check $port max $edge] figure endpoint note
                puts $report [join [list $port setup $edge $figure $endpoint "\"$note\""] ,]
                lassign [input_check $port min $edge] figure endpoint note
                puts $report [join [list $port hold $edge $figure $endpoint "\"$note\""] ,]
            } else {
                lassign [output_delay $port max $edge] figure startpoint note
                puts $report [join [list $port clock_to_output_late $edge $figure $startpoint ""] ,]
                lassign [output_delay $port min $edge] figure startpoint note
                puts $report [join [list $port clock_to_output_early $edge $figure $startpoint ""] ,]
            }
        }
    }
    close $report
    file rename -force $::env(PORT_REPORT).partial $::env(PORT_REPORT)
    puts "port_timing: [llength $::env(PORT_NAMES)] ports written to $::env(PORT_REPORT)"
} message]

if {$status} {
    puts "port_timing: ERROR $message"
    exit 1
}
exit 0
