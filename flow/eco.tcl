# Last repair of the routed rmap on extracted wires, with the clock tree frozen

set results $::env(RESULTS)
read_db $results/10_final.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]
remove_fillers

source flow/routed_edits.tcl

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

# One round: repair on the extracted wires, place what changed, and route
# again every net whose pins changed or whose cells moved or changed size.
proc repair_round {round} {
    begin_edits
    repair_limits -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    repair_timing -setup
    return [end_edits "eco round $round" $::env(RESULTS)/11_eco_drc.rpt]
}

# Repair rounds
# The new routes of the touched nets are extracted again in the next round,
# which repairs what their detours broke.
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_corners 11_eco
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
extract_corners 11_eco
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
