# Last repair of the routed rmap on extracted wires, with the clock tree frozen

set results $::env(RESULTS)
read_db $results/10_final.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]
remove_fillers

# Extracted wires, as sign-off sees them
# The maximum rules time the slow scenes and the minimum ones the fast scenes.
# Each extraction is written out and read back for its own scenes, and the
# last one stays as the SPEF of the final wires.
proc extract_corners {} {
    foreach {rules corner scenes} [list $::env(RC_RULES_MAX) max {slow shift_slow} \
                                        $::env(RC_RULES_MIN) min {fast shift_fast}] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        set spef $::env(RESULTS)/11_eco_$corner.spef
        write_spef $spef
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
    }
}

# Prints the slacks and limits, and returns the count of misses.
proc report_extracted {} {
    foreach scene {slow shift_slow} {
        puts "setup $scene"
        report_checks -path_delay max -scenes $scene -format slack_only -digits 3
    }
    report_tns -max -digits 3
    foreach scene {fast slow shift_fast shift_slow} {
        puts "hold $scene"
        report_checks -path_delay min -scenes $scene -format slack_only -digits 3
    }
    report_tns -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
                      + [sta::max_fanout_violation_count]}]
    foreach {side scenes} {-max {slow shift_slow} -min {fast slow shift_fast shift_slow}} {
        foreach scene $scenes {
            if {[worst_slack $side -scene $scene] < 0} {
                incr misses
            }
        }
    }
    return $misses
}

# Frozen clock tree
# Every clock net and every cell that drives one is kept as it is, so the
# repairs see the tree's latencies but cannot change them.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set_dont_touch [$net getName]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            dict set clock_cells [[$pin getInst] getName] 1
        }
    }
}
set_dont_touch [dict keys $clock_cells]
puts "eco: [dict size $clock_cells] clock cells held"

proc net_pins {net} {
    lsort [lmap pin [$net getITerms] {$pin getName}]
}

# One round: repair on the extracted wires, place what changed, and route
# again every net whose pins changed or whose cells moved or changed size.
# Returns the count of cells that are new or resized.
proc repair_round {round} {
    set block [ord::get_db_block]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    set connections {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set connections [$net getName] [net_pins $net]
        }
    }

    global_route -start_incremental
    repair_limits -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    repair_timing -setup

    # Only new and resized cells may move.
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
                set touched 1
                break
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "eco round $round: $changed cells new or resized, $rerouted nets routed again"
    global_route -end_incremental

    if {$changed} {
        detailed_route -output_drc $::env(RESULTS)/11_eco_drc.rpt -bottom_routing_layer met1 \
            -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
    }
    return $changed
}

# Repair rounds
# The new routes of the touched nets are extracted again in the next round,
# which repairs what their detours broke.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_corners
    set misses [report_extracted]
    puts "eco round $round: $misses misses on extracted wires"
    if {!$misses || ![repair_round $round]} {
        break
    }
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Results on the final wires
extract_corners
puts "eco: [report_extracted] misses left on extracted wires"
report_design_area

# Counts
set cells 0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    switch [$master getType] {
        CORE_WELLTAP {}
        CORE_SPACER {incr fill}
        default {incr cells}
    }
}
puts "placed cells $cells, fill $fill"
