# Routing of the touched nets alone

# This session reads the patched DEF and is thrown away, because the router
# would otherwise move neighbouring wires too.
set results $::env(RESULTS)
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $results/1_patch.def
set block [ord::get_db_block]

# Nets to route: the touched ones, and the held ones that an earlier try
# released where the router could not pass
set touched [dict create]
foreach list {touched_nets.txt released_nets.txt} {
    if {[file exists $results/$list]} {
        set handle [open $results/$list]
        foreach name [split [string trim [read $handle]] \n] {
            if {$name ne ""} {
                dict set touched $name 1
                set wire [[$block findNet $name] getWire]
                if {$wire ne "NULL"} {
                    odb::dbWire_destroy $wire
                }
            }
        }
        close $handle
    }
}

# Held nets
source flow/eco_hold.tcl
set held [hold_nets $block $touched]
puts "eco_metal_route: $held nets held, [dict size $touched] to route"

# Routing of the touched nets on the layers that may change, timing-driven on
# estimated wires
set ::clock_tree_built 1
source flow/corners.tcl
estimate_parasitics -placement
set_routing_layers -signal $::env(ECO_METAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $results/2_congestion.rpt
proc route_violations {report} {
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}
set top_layer [lindex [split $::env(ECO_METAL_LAYERS) -] end]
set report $results/2_route_drc.rpt
for {set call 1} {$call <= 4} {incr call} {
    detailed_route -output_drc $report -bottom_routing_layer met1 -top_routing_layer $top_layer -bridge_antennas
    set violations [route_violations $report]
    puts "eco_metal_route: call $call of the router leaves $violations violations"
    if {!$violations} {
        break
    }
}
# Where violations stay, the held nets within a micron of them are released
# for the next try.
if {$violations} {
    set margin [expr {[$block getDbUnitsPerMicron]}]
    set handle [open $report]
    set boxes [regexp -all -inline -line {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]]
    close $handle
    set released [dict create]
    foreach {match x0 y0 x1 y1} $boxes {
        set units [$block getDbUnitsPerMicron]
        set area [list [expr {round($x0 * $units) - $margin}] [expr {round($y0 * $units) - $margin}] \
                       [expr {round($x1 * $units) + $margin}] [expr {round($y1 * $units) + $margin}]]
        foreach net [$block getNets] {
            if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach special [$net getSWires] {
                foreach box [$special getWires] {
                    if {[$box xMin] < [lindex $area 2] && [$box xMax] > [lindex $area 0]
                            && [$box yMin] < [lindex $area 3] && [$box yMax] > [lindex $area 1]} {
                        dict set released [$net getName] 1
                    }
                }
            }
        }
    }
    set handle [open $results/released_nets.txt a]
    foreach name [dict keys $released] {
        puts $handle $name
    }
    close $handle
    error "eco_metal_route: $violations router violations stay; [dict size $released] held nets beside them are released for the next try"
}
check_antennas

# Only the touched nets' wires are wanted, so the held nets lose their shapes
foreach net [$block getNets] {
    if {[$net isSpecial] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
    }
}
write_def $results/2_route.def
