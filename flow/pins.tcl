# Pins of rmap: hub ports on the south edge, the rest on the north edge

set results $::env(RESULTS)
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER_HORIZONTAL_EDGES)]
set tracks [$block findTrackGrid $layer]
set pitch [expr {double([lindex [$tracks getGridPatternX 0] 2]) / $units}]
set offset [expr {double([lindex [$tracks getGridPatternX 0] 0]) / $units}]

set pin_plan [exec python3 flow/pins.py --netlist $::env(NETLIST) --order doc/hub_pin_order.csv \
    --die {*}[ord::get_die_area] --core {*}[ord::get_core_area] --pitch $pitch --offset $offset]
set plan_file [open $results/2_pins_plan.tcl w]
puts $plan_file $pin_plan
close $plan_file
source $results/2_pins_plan.tcl

write_db $results/2_pins.odb
write_def $results/2_pins.def
