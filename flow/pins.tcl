# Pins of rmap, each where the footprint puts it

set results $::env(RESULTS)
read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set plan [exec python3 flow/footprint.py tcl $::env(FOOTPRINT)]
set plan_file [open $results/2_pins_plan.tcl w]
puts $plan_file $plan
close $plan_file
source $results/2_pins_plan.tcl

set die [$block getDieArea]
set footprint_units [lmap value $footprint_die {expr {round($value * $units)}}]
if {$footprint_units ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    error "pins: the die is not the footprint's $footprint_die"
}

# Signal pins
set placed {}
foreach pin $footprint_pins {
    lassign $pin name layer_name x_min y_min x_max y_max
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: the footprint has a pin $name, which the netlist lacks"
    }
    if {[llength [$bterm getBPins]]} {
        error "pins: the footprint places $name twice"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $units)}}]
    $bpin setPlacementStatus FIRM
    dict set placed $name 1
}

# Every port of the netlist has its pin
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $placed [$bterm getName]]} {
        error "pins: the footprint has no pin for [$bterm getName]"
    }
}
puts "pins: [dict size $placed] signal pins from the footprint"

write_db $results/2_pins.odb
write_def $results/2_pins.def
