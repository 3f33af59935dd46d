# Functional ECO of rmap on the base's routed database

set results $::env(RESULTS)
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source flow/corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

source flow/routed_edits.tcl
source flow/eco_edits.tcl

set base_cells [eco_cell_table]
set scan_chains [eco_read_chains $::env(ECO_CHAINS)]

# Timing on the extracted wires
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

# Patch
# The patch connects the changed logic and sweeps the gates left without a
# load. New cells start beside what they connect to and are sized for the
# wires they will drive, the fill round them makes way, and they are
# legalized with every other cell held. The new flip-flops then join a clock
# leaf and a scan chain by place.
begin_edits
source $::env(ECO_PATCH)
puts "eco: [llength $::eco_new] cells new, [dict size $::eco_flops] of them flip-flops"
foreach name [lsort -unique $::eco_old_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}

set window [expr {round($::env(ECO_FILL_WINDOW) * $units)}]
set ::fill_window $window
eco_place_new $::eco_new $window
set ::eco_new [eco_use_spares $::eco_new [expr {round($::env(ECO_SPARE_REACH) * $units)}]]
puts "eco: [eco_size_new $::eco_new $::env(ECO_SIZE_SLEW)] new cells take another size for their wires"
set fill_cleared [eco_place_legal $window $window 1]
puts "eco: $fill_cleared fill cells make way"
eco_connect_clocks
set scan_chains [eco_stitch_new $scan_chains]

end_edits "eco patch" $results/eco_drc.rpt

# Repairs, held to the change
# The clock tree and every cell and net that the patch did not touch stay as
# they are, so the repairs mend only what the change broke: the new and
# rewired nets, the cells on them and their other nets. Timing repair is told
# to move no cell, but a cell that grows can still shift to a legal site, and
# the counts below include such moves.
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        $net setDoNotTouch 1
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                dict set clock_cells [[$pin getInst] getName] 1
            }
        }
    }
}
foreach name [dict keys $clock_cells] {
    [$block findInst $name] setDoNotTouch 1
}

set free_nets {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $::edit_connections $name]
                              || [dict get $::edit_connections $name] ne [net_pins $net])} {
        dict set free_nets $name 1
    }
}
set free_cells {}
foreach name [dict keys $free_nets] {
    foreach pin [[$block findNet $name] getITerms] {
        set inst [$pin getInst]
        if {![dict exists $clock_cells [$inst getName]]} {
            dict set free_cells [$inst getName] 1
            foreach other [$inst getITerms] {
                if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]
                        && [[$other getNet] getSigType] ne "CLOCK"} {
                    dict set free_nets [[$other getNet] getName] 1
                }
            }
        }
    }
}
# Fill is left free, so that it can make way for what the repairs add or size.
set held {}
foreach inst [$block getInsts] {
    if {![dict exists $free_cells [$inst getName]] && ![$inst isDoNotTouch]
            && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}
puts "eco: repairs may change [dict size $free_cells] cells and [dict size $free_nets] nets"
set ::free_cells $free_cells

# Fill round each cell that the repairs may change, and round each cell that
# they added or sized, makes way, as for the patch, so that a cell is sized
# and legalized where it stands. Held fill sent a flip-flop that grew to the
# nearest gap wide enough for it, 150 um off, and its clock leaf with it.
proc clear_fill_for_repairs {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] ne "CORE_SPACER" && (![dict exists $::edit_masters $name]
                || [dict get $::edit_masters $name] ne [[$inst getMaster] getName])} {
            lappend names $name
        }
    }
    return [eco_clear_fill $names $::fill_window 1]
}

proc repair_round {round} {
    begin_edits
    puts "eco repair round $round: [eco_clear_fill [dict keys $::free_cells] $::fill_window 1] fill cells\
          make way round the cells that the repairs may change"
    repair_limits -slew_margin $::env(ECO_SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
    repair_timing -setup -skip_cell_moves -skip_placing_again
    puts "eco repair round $round: [clear_fill_for_repairs] fill cells make way"
    return [end_edits "eco repair round $round" $::env(RESULTS)/eco_drc.rpt]
}

for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_corners eco
    set misses [report_extracted]
    puts "eco round $round: $misses misses on extracted wires"
    if {!$misses || ![repair_round $round]} {
        break
    }
}
foreach object $held {
    $object setDoNotTouch 0
}

# Nets left without wires
# A net whose wires a repair took off can miss the incremental global route,
# and the router then leaves it open. Each such net is joined again to make
# the global route see it, and routed.
set unwired {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {![$net isSpecial] && ($wire eq "NULL" || [$wire getLength] == 0) && [$net getSigType] ni {POWER GROUND}
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unwired $net
    }
}
if {[llength $unwired]} {
    puts "eco: [llength $unwired] nets without wires are routed again: [join [lmap net $unwired {$net getName}] {, }]"
    global_route -start_incremental
    foreach net $unwired {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        set iterm [lindex [$net getITerms] 0]
        $iterm disconnect
        $iterm connect $net
    }
    global_route -end_incremental
    detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer met1 \
        -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
}

# Antennas on the new routes
if {[check_antennas]} {
    begin_edits
    repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
    end_edits "eco antennas" $results/eco_drc.rpt
    check_antennas
}

# Fill of the gaps that the change left
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Scan chains as they now stand
set chain_faults [eco_check_chains $scan_chains $results/5_2_scan_chains.tsv]
if {$chain_faults} {
    error "eco: $chain_faults scan chains differ from their lists"
}

# Counts against the base
# Fill is counted apart: it makes way for the new cells and fills what they
# leave, and carries no logic.
set eco_counts [dict create cells_added 0 cells_removed 0 cells_resized 0 cells_moved 0 \
                fill_added 0 fill_removed 0 fill_moved 0]
set final_cells [eco_cell_table]
dict for {name entry} $final_cells {
    lassign $entry master type x y orient
    set kind [expr {$type eq "CORE_SPACER" ? "fill" : "cells"}]
    if {![dict exists $base_cells $name]} {
        dict incr eco_counts ${kind}_added
        continue
    }
    lassign [dict get $base_cells $name] base_master base_type base_x base_y base_orient
    if {$master ne $base_master} {
        dict incr eco_counts cells_resized
    }
    if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
        dict incr eco_counts ${kind}_moved
    }
}
dict for {name entry} $base_cells {
    if {![dict exists $final_cells $name]} {
        dict incr eco_counts [expr {[lindex $entry 1] eq "CORE_SPACER" ? "fill" : "cells"}]_removed
    }
}
set handle [open $results/eco_counts.txt w]
dict for {name value} $eco_counts {
    puts "eco: $name $value"
    puts $handle "$name $value"
}
set changed [expr {[dict get $eco_counts cells_added] + [dict get $eco_counts cells_moved]}]
puts $handle "added_and_moved $changed"
puts $handle "limit $::env(ECO_LIMIT)"
close $handle
puts "eco: $changed cells added or moved, against the limit of $::env(ECO_LIMIT)"
if {$changed > $::env(ECO_LIMIT)} {
    error "eco: $changed cells added or moved, over the limit of $::env(ECO_LIMIT)"
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

# Results on the final wires
extract_corners eco
set misses [report_extracted]
puts "eco: $misses misses left on extracted wires"
if {$misses} {
    error "eco: $misses timing or limit misses left after the repairs"
}
report_design_area
