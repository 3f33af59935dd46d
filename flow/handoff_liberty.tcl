# Timing view of the routed block at one corner

read_db $::env(RESULTS)/final.odb
foreach library $::env(VIEW_LIBERTY) {
    read_liberty $library
}
read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_SDC)

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${design}_$corner $::env(VIEWS)/${design}_$corner.lib

# Clock insertion delay, as timed and without the derates
set report [open $::env(VIEWS_WORK)/clock_latency_$corner.rpt w]
puts $report "with the derates of the constraints"
with_output_to_variable timed {report_clock_latency -digits 3}
puts $report $timed
unset_timing_derate
puts $report "without derates"
with_output_to_variable nominal {report_clock_latency -digits 3}
puts $report $nominal
close $report
