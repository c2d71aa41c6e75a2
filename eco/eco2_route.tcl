# Routing of a metal-only ECO's new connections alone (releases 1.5 and 1.6)
# The scratch DEF holds every net as fixed special shapes. A net that gains
# pins is routed only between its new pins and one pin that it keeps, with
# its own old wires held under its name, so the router may run over them.

source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(ECO_DIR)
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "eco2"}]
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

# The DEF reader makes a net special when its name is also among the
# special nets: the branches are routed as signal nets
set block [ord::get_db_block]
set fh [open $::env(ECO_ROUTED_NETS)]
set routed_nets [split [string trim [read $fh]] "\n"]
close $fh
foreach name $routed_nets {
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} {
        error "no net $name in the scratch DEF"
    }
    $net clearSpecial
    $net setDoNotTouch 0
    puts "ECO route: $name, [llength [$net getITerms]] pins, [llength [$net getSWires]] held wire sets"
}

set eco_layers $::env(ECO_LAYERS)
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers
set_global_routing_layer_adjustment $eco_layers $global_route_adjustment

set start [clock seconds]
global_route -congestion_report_file $report_dir/congestion_${stem}.rpt -allow_congestion -verbose
puts "ECO route: global route took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc $report_dir/drc_${stem}.rpt -droute_end_iter $detailed_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "ECO route: detailed route took [expr {[clock seconds] - $start}] s"

write_def $out_dir/${stem}_routed.def
