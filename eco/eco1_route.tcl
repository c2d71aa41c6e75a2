# ECO 1, routing of the changed nets alone
# The scratch DEF holds every other net as fixed special shapes, so the
# router cannot move them. The changed nets may use M2 to M4 only, which
# keeps V4 and everything above as they are.

source [file join [file dirname [info script]] .. flow settings.tcl]

set out_dir $::env(ECO_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_SCRATCH_DEF)

set eco_layers $::env(ECO_LAYERS)
lassign [split $eco_layers -] bottom_layer top_layer
set_routing_layers -signal $eco_layers
set_global_routing_layer_adjustment $eco_layers $global_route_adjustment

set start [clock seconds]
global_route -congestion_report_file $report_dir/congestion_eco1.rpt -allow_congestion -verbose
puts "ECO route: global route took [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc $report_dir/drc_eco1.rpt -droute_end_iter $detailed_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
puts "ECO route: detailed route took [expr {[clock seconds] - $start}] s"

write_def $out_dir/eco1_routed.def
