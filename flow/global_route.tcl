# Global route of the placed rmap, to judge congestion only

set results $::env(RESULTS)
read_db $results/5_3_dplace.odb
source flow/views.tcl

# Signals stop at met4, since met5 carries only the power grid.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
    -congestion_report_file $results/6_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $results/6_groute.odb
write_def $results/6_groute.def
write_guides $results/6_groute.guide
