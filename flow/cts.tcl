# Clock trees of chitwan_ipk

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]

set design $::env(DESIGN)
set out_dir $::env(PNR_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)

# Placement and constraints
read_corner_libraries
read_db $out_dir/2_place.odb
read_flow_constraints
add_macro_hold_margin
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Port buffers
# Every port that switches meets a buffer or inverter alone on its own side,
# so that the top sees one known pin. Ports that synthesis and placement
# left bare get a buffer here, ahead of the trees; the clock ports get
# their roots. The new buffers are dont_touch, since setup repair would
# otherwise take them out again.
set block [ord::get_db_block]
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
        continue
    }
    set direction [$bterm getIoType]
    set bare 0
    set standing {}
    foreach iterm [$net getITerms] {
        if {($direction eq "INPUT" && [$iterm isInputSignal]) || ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
            if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            } else {
                lappend standing [$iterm getInst]
            }
        }
    }
    # A buffer that placement's repair left at a port stays there: repair
    # after the tree could otherwise take it out and leave the port bare
    # (ring_rst_n in run h1).
    if {!$bare} {
        foreach inst $standing {
            $inst setDoNotTouch 1
        }
    }
    if {$bare} {
        set port [get_ports [list [$bterm getName]]]
        set buffer [insert_buffer -buffer_cell $buffer_master -net [get_nets -of_objects $port] \
            -buffer_name port_buffer -net_name port_net]
        set_dont_touch $buffer
        lappend port_buffers [$bterm getName]
    }
}
puts "Clock trees: buffers put on [llength $port_buffers] ports"
set listing [open $report_dir/port_buffers.rpt w]
puts $listing [join $port_buffers \n]
close $listing

# Trees
# Options that bound skew differ between tree builders, so they stand in
# a file of their own.
source $::env(PNR_CTS_HOOK)
set start [clock seconds]
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_tool_options
puts "Clock trees: synthesis took [expr {[clock seconds] - $start}] s"
report_cts -out_file $report_dir/cts.rpt

# Spare flops
# Protected only now, since the tree builder refuses dont_touch sinks
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match "${spare_prefix}_*" [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "Clock trees: $spare_flops spare flops set dont_touch"

# Constraints again, now timed through the trees
# The port budgets count from the mean arrival at the port registers,
# which only a built tree gives.
set ::clock_tree_built 1
read_flow_constraints
add_macro_hold_margin

# Repair
set start [clock seconds]
estimate_parasitics -placement
read_flow_constraints_timed
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $cts_hold_margin
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement
check_placement -verbose
puts "Clock trees: repair and legalization took [expr {[clock seconds] - $start}] s"

# Results
write_db $out_dir/3_cts.odb
write_def $out_dir/3_cts.def

estimate_parasitics -placement
read_flow_constraints_timed
report_design_area
write_slack_report $report_dir/timing_cts.rpt "propagated clocks and placement parasitics"
write_clock_report $report_dir/clocks_cts.rpt "placement parasitics"
