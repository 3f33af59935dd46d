# Detailed route of rmap

set results $::env(RESULTS)
read_db $results/8_groute.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

detailed_route -output_drc $results/9_route_drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
check_antennas

write_db $results/9_droute.odb
write_def $results/9_droute.def
