# Routing check of a metal-only ECO's spliced DEF (releases 1.5 and 1.6)
# Writes the report that the next round of eco/eco2_wires.py reads.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]

set_thread_count $::env(PNR_THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(ECO_CHECK_DEF)

drt::check_drc -output_file $::env(ECO_DRC_REPORT)
set drc_count [routing_violations $::env(ECO_DRC_REPORT)]
puts "ECO check: $drc_count routing violations"
