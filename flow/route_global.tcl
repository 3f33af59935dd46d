# Global route of the clocked rmap, antenna repair and a last timing repair

set results $::env(RESULTS)
read_db $results/7_cts.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Signals stop at met4, since met5 carries only the power grid.
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $results/8_congestion.rpt
report_corners global_routing

# Antennas
# The SRAM inputs carry the gate area of the run-time LEF, so nets into them
# are judged too.
repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
check_antennas

# Limits and hold on the routed estimate
# Routes are longer than the placement's estimate, which leaves some nets just
# over the slew limit and moves some hold ends. Both are repaired once more,
# with a slew margin for extraction, and the touched nets routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits -slew_margin $::env(SLEW_MARGIN)
set_extraction_rules_file $::env(RC_RULES_MIN)
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental
set_extraction_rules_file $::env(RC_RULES_MAX)

# The hold cells take room, and some nets near them are routed anew the long
# way round, so their slew is repaired on the new routes.
global_route -start_incremental
estimate_parasitics -global_routing
repair_limits -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
global_connect

# Results
report_design_area
report_corners global_routing
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $results/8_groute.odb
write_def $results/8_groute.def
write_guides $results/8_groute.guide
