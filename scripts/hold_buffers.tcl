# Hold buffers of a layout of chitwan_ipk, counted by the path that each one serves

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set hold_buffer_pattern {^hold[0-9]+$}
set reset_sync_pattern {*reset_sync*}
set scan_port_pattern {scan_*}
set classes {shift functional macro crossing reset port untimed}

# Class of the worst hold path through one buffer
# The endpoint decides first, then the startpoint: a macro pin, a scan
# input or scan port, a synchronizer first stage or a path between two
# clocks, a reset port or reset synchronizer, another port, or a path
# between two registers of one clock.
proc path_class {path_end} {
    global eb_macro state_macro reset_sync_pattern scan_port_pattern sync_first_stage_pattern async_input_ports
    set endpoint [get_property $path_end endpoint]
    set startpoint [get_property $path_end startpoint]
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name $startpoint]
    set end_port [expr {[get_ports -quiet $end_name] ne ""}]
    set start_port [expr {[get_ports -quiet $start_name] ne ""}]

    if {!$end_port} {
        if {[get_property [get_cells -of_objects $endpoint] ref_name] in [list $eb_macro $state_macro]} {
            return macro
        }
        if {[get_property $endpoint lib_pin_name] eq "SI"} {
            return shift
        }
    }
    if {($end_port && [string match $scan_port_pattern $end_name])
        || ($start_port && [string match $scan_port_pattern $start_name])} {
        return shift
    }
    if {$start_port} {
        foreach pattern $async_input_ports {
            if {[string match $pattern $start_name]} {
                return reset
            }
        }
    } elseif {[string match $reset_sync_pattern [get_full_name [get_cells -of_objects $startpoint]]]} {
        return reset
    }
    if {!$end_port && [string match $sync_first_stage_pattern [get_full_name [get_cells -of_objects $endpoint]]]} {
        return crossing
    }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock [get_property $path_end endpoint_clock]
    if {$start_clock ne "" && $start_clock ne "NULL" && $end_clock ne "" && $end_clock ne "NULL"
        && [get_name $start_clock] ne [get_name $end_clock]} {
        return crossing
    }
    if {$start_port || $end_port} {
        return port
    }
    return functional
}

set status [catch {
    foreach name {TECH_LEF CELL_LEFS MACRO_LEFS HOLD_DEF PNR_LIBS PNR_FAST_LIBS PNR_SDC PLATFORM_DIR HOLD_REPORT} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            error "$name is not set"
        }
    }
    file delete -force $::env(HOLD_REPORT)
    if {[info exists ::env(HOLD_LISTING)] && $::env(HOLD_LISTING) ne ""} {
        file delete -force $::env(HOLD_LISTING)
    }
    set routed [expr {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""}]
    set inputs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(HOLD_DEF) \
        $::env(PNR_LIBS) $::env(PNR_FAST_LIBS) $::env(PNR_SDC)]
    foreach name {HOLD_SPEF HOLD_EARLIER_DEF} {
        if {[info exists ::env($name)] && $::env($name) ne ""} {
            lappend inputs $::env($name)
        }
    }
    foreach file $inputs {
        if {![file readable $file]} {
            error "cannot read $file"
        }
    }

    # Layout, corners and the flow's constraints
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_corner_libraries
    if {[catch {read_def $::env(HOLD_DEF)} message]} {
        error "cannot read $::env(HOLD_DEF): $message"
    }
    set block [ord::get_db_block]
    if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
        error "$::env(HOLD_DEF) holds no placed design"
    }
    set clock_tree_built 1
    read_flow_constraints
    if {$routed} {
        read_spef $::env(HOLD_SPEF)
        set basis "extracted parasitics"
    } else {
        estimate_parasitics -placement
        set basis "placement parasitics"
    }

    # Buffers, and those of the earlier layout
    set earlier [dict create]
    set staged [expr {[info exists ::env(HOLD_EARLIER_DEF)] && $::env(HOLD_EARLIER_DEF) ne ""}]
    if {$staged} {
        set handle [open $::env(HOLD_EARLIER_DEF)]
        set text [read $handle]
        close $handle
        if {![regexp {\nCOMPONENTS [0-9]+ ;\n(.*?)\nEND COMPONENTS} $text -> components]} {
            error "no COMPONENTS section in $::env(HOLD_EARLIER_DEF)"
        }
        foreach {line name} [regexp -all -inline -line {^\s*- (\S+) } $components] {
            if {[regexp $hold_buffer_pattern $name]} {
                dict set earlier $name 1
            }
        }
    }

    set buffers {}
    foreach inst [$block getInsts] {
        if {[regexp $hold_buffer_pattern [$inst getName]]} {
            lappend buffers $inst
        }
    }

    if {[llength $buffers] == 0} {
        error "no hold buffers (instances named by $hold_buffer_pattern) in $::env(HOLD_DEF)"
    }

    set count [dict create]
    set added [dict create]
    set worst [dict create]
    set endpoints [dict create]
    foreach class $classes {
        dict set count $class 0
        dict set added $class 0
        dict set worst $class ""
        dict set endpoints $class [dict create]
    }
    set lines {}
    foreach inst $buffers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getMTerm]
            }
        }
        if {[llength $inputs] != 1} {
            error "hold buffer [$inst getName] ([[$inst getMaster] getName]) has [llength $inputs] connected inputs"
        }
        set pin [get_pins "[$inst getName]/[[lindex $inputs 0] getName]"]
        set path_ends [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] == 0} {
            set class untimed
            set slack ""
            set start_name -
            set end_name -
        } else {
            set path_end [lindex $path_ends 0]
            set class [path_class $path_end]
            set slack [get_property $path_end slack]
            set start_name [get_full_name [get_property $path_end startpoint]]
            set end_name [get_full_name [get_property $path_end endpoint]]
            dict set endpoints $class $end_name 1
            set previous [dict get $worst $class]
            if {$previous eq "" || $slack < $previous} {
                dict set worst $class $slack
            }
        }
        dict incr count $class
        if {![dict exists $earlier [$inst getName]]} {
            dict incr added $class
        }
        lappend lines [format "%-12s %-10s %8s  %s -> %s" [$inst getName] $class \
            [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $start_name $end_name]
    }

    # Report
    set total [llength $buffers]
    set report [open $::env(HOLD_REPORT) w]
    puts $report "# Hold buffers of $::env(HOLD_DEF), $basis, flow constraints (scan_en and test_mode free)"
    puts $report "# Each buffer counts once, for the worst hold path through it over both corners (ps)."
    if {$staged} {
        puts $report "# added: not in $::env(HOLD_EARLIER_DEF)"
    }
    puts $report [format "%-11s %8s %7s %8s %10s %12s" class buffers share added endpoints worst_slack]
    set total_added 0
    foreach class $classes {
        set number [dict get $count $class]
        set share [expr {$total ? 100.0 * $number / $total : 0.0}]
        set slack [dict get $worst $class]
        incr total_added [dict get $added $class]
        puts $report [format "%-11s %8d %6.1f%% %8s %10d %12s" $class $number $share \
            [expr {$staged ? [dict get $added $class] : "-"}] [dict size [dict get $endpoints $class]] \
            [expr {$slack eq "" ? "-" : [format %.1f $slack]}]]
    }
    puts $report [format "%-11s %8d %7s %8s" total $total "" [expr {$staged ? $total_added : "-"}]]
    close $report

    if {[info exists ::env(HOLD_LISTING)] && $::env(HOLD_LISTING) ne ""} {
        set listing [open $::env(HOLD_LISTING) w]
        puts $listing [join $lines \n]
        close $listing
    }
    puts "hold_buffers: $total hold buffers in $::env(HOLD_DEF), report in $::env(HOLD_REPORT)"
} message]

if {$status} {
    puts "hold_buffers: ERROR $message"
    puts $::errorInfo
    exit 1
}
exit 0
