# Constraint check and ideal-clock timing of a netlist at one corner (make syn-sta)

foreach lib $::env(STA_LIBS) {
    read_liberty $lib
}
read_verilog $::env(STA_NETLIST)
link_design $::env(DESIGN)
read_sdc $::env(STA_SDC)

puts "== check_setup"
check_setup -verbose

# Unconstrained endpoints
# An endpoint that only a set_max_delay from an unclocked pin reaches is
# listed by check_setup, but it is bounded, so it does not count here.
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, so in shift mode what only the registers behind the gates
# drive is untimed here (the sign-off times it). Such ends are counted apart.
proc endpoint {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports $name]
    }
    return $pin
}

proc behind_open_gate {cell} {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {![llength $clock_pin]} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
        set gate [$driver instance]
        if {[string match ICG* [get_property $gate ref_name]]} {
            set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
            return [expr {[sta::pin_sim_logic_value $enable] eq "1"}]
        }
    }
    return 0
}

# With test_mode at 1 the synchronizer bypass takes the reset pins to
# registers' data pins, and those paths carry no bound, because the flops
# become scan flops that load scan_in in shift. An end that only the reset
# pins (the inputs without a delay) reach is counted apart in that mode.
set unclocked_inputs {}
foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    lappend unclocked_inputs {*}[lrange $finding 1 end]
}

set test_mode_loads [get_pins -quiet -of_objects [get_nets -quiet test_mode]]
set test_mode_on [expr {[llength $test_mode_loads]
    && [sta::pin_sim_logic_value [lindex $test_mode_loads 0]] eq "1"}]

proc reset_bypass_only {pin} {
    if {!$::test_mode_on} {
        return 0
    }
    set starts [get_fanin -to $pin -startpoints_only -flat]
    if {![llength $starts]} {
        return 0
    }
    foreach start $starts {
        if {[get_full_name $start] ni $::unclocked_inputs} {
            return 0
        }
    }
    return 1
}

set unconstrained {}
set behind_gates 0
set bypass_only 0
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    foreach pin_name [lrange $finding 1 end] {
        set pin [endpoint $pin_name]
        if {[llength [find_timing_paths -to $pin -path_delay max]]} {
            continue
        }
        if {[reset_bypass_only $pin]} {
            incr bypass_only
            continue
        }
        set starts [get_fanin -to $pin -startpoints_only -only_cells -flat]
        set gated [llength $starts]
        foreach start $starts {
            if {![behind_open_gate $start]} {
                set gated 0
            }
        }
        if {$gated} {
            incr behind_gates
        } else {
            lappend unconstrained $pin_name
        }
    }
}

# Inputs without a delay must be bounded on every path
set unbounded_inputs {}
foreach finding [sta::check_timing_cmd 1 0 0 0 0 0 0] {
    foreach port_name [lrange $finding 1 end] {
        set ends [find_timing_paths -from [get_ports $port_name] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        foreach end $ends {
            if {![$end is_path_delay]} {
                lappend unbounded_inputs $port_name
                break
            }
        }
    }
}

puts "== worst setup paths"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
puts "== worst hold paths"
report_checks -path_delay min -group_path_count 5 -format end

# Crossings
# Every path between two clocks must end on a set_max_delay.
puts "== paths between clocks"
set unbounded_crossings 0
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {$launch eq $capture} {
            continue
        }
        set ends [find_timing_paths -from $launch -to $capture -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set plain 0
        foreach end $ends {
            if {![$end is_path_delay]} {
                incr plain
            }
        }
        incr unbounded_crossings $plain
        puts [format "%-9s to %-9s %5d ends, worst slack %8.1f ps, %d without a bound" \
            [get_name $launch] [get_name $capture] [llength $ends] [sta::time_sta_ui [[lindex $ends 0] slack]] $plain]
    }
}

# Slack by clock, on paths that start and end on it (ports included)
puts "== clock periods"
report_clock_min_period
set summary {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {side label} {max setup min hold} {
        set ends [find_timing_paths -from $clock -to $clock -path_delay $side -group_path_count 1]
        if {[llength $ends]} {
            dict set summary $name $label [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
        } else {
            dict set summary $name $label none
        }
    }
}

set report [open $::env(STA_REPORT) w]
puts $report "netlist                  $::env(STA_NETLIST)"
puts $report "constraints              $::env(STA_SDC)"
puts $report "unconstrained endpoints  [llength $unconstrained] $unconstrained"
puts $report "untimed behind open gates $behind_gates"
puts $report "untimed, reset bypass only $bypass_only"
puts $report "unbounded inputs         [llength $unbounded_inputs] $unbounded_inputs"
puts $report "unbounded crossings      $unbounded_crossings"
puts $report [format "%-9s %12s %12s" clock "setup (ps)" "hold (ps)"]
dict for {name slacks} $summary {
    puts $report [format "%-9s %12s %12s" $name [dict get $slacks setup] [dict get $slacks hold]]
}
close $report
set file [open $::env(STA_REPORT)]
puts [read $file]
close $file

if {[llength $unconstrained] || [llength $unbounded_inputs] || $unbounded_crossings} {
    puts "Error: unconstrained endpoints, unbounded inputs or unbounded crossings"
    exit 1
}
