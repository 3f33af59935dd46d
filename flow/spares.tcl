# Spare cells of rmap, placed after global placement

set results $::env(RESULTS)
read_db $results/5_1_gplace.odb
source flow/clock_root.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($::env(SPARE_BIN) * $units)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]

# Logic in each bin
# A bin's cover is the area of its standard cells over its own area, and its
# centre is that of its cells, weighted by area. The flip-flops of a bin are
# counted by the clock port that they come from.
set cells [dict create]
set clocks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    set area [expr {double([$box dx]) * [$box dy]}]
    set total 0
    set sum_x 0
    set sum_y 0
    if {[dict exists $cells $key]} {
        lassign [dict get $cells $key] total sum_x sum_y
    }
    dict set cells $key [list [expr {$total + $area}] [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SCD] ne "NULL" && $clock_pin ne "NULL"} {
        dict lappend clocks $key [clock_root [$clock_pin getNet]]
    }
}

# Overflow boxes of the base, in microns
set keepout {}
set handle [open $::env(SPARE_KEEPOUT)]
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*([\d.]+),([\d.]+),([\d.]+),([\d.]+)\s*$} $line -> x0 y0 x1 y1]} {
        lappend keepout [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $units)}}]
    }
}
close $handle
puts "spares: [llength $keepout] overflow boxes to keep clear of"

# Tile layout
# Two rows, the flip-flop and muxes in the first. Cells start side by side
# from the anchor, and detailed placement makes them legal.
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile {}
foreach {master count} $::env(SPARE_TILE) {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "spares: no cell $master"
    }
    regexp {__([a-z0-9]+?)(_\d+)?$} $master -> kind
    if {$master eq $::env(TIE_CELL)} {
        set kind tie
    }
    lappend tile [list $cell $kind $count]
}
proc tile_rows {tile} {
    set first {}
    set second {}
    foreach entry $tile {
        lassign $entry cell kind count
        for {set index 0} {$index < $count} {incr index} {
            if {$kind in {sdfxtp mux2 tie}} {
                lappend first [list $cell $kind $index]
            } else {
                lappend second [list $cell $kind $index]
            }
        }
    }
    return [list $first $second]
}
set tile_rows [tile_rows $tile]
set tile_width 0
foreach row $tile_rows {
    set width 0
    foreach entry $row {
        incr width [[lindex $entry 0] getWidth]
    }
    set tile_width [expr {max($tile_width, $width)}]
}
set tile_height [expr {2 * $site_height}]

proc clear_of_keepout {x y} {
    global keepout tile_width tile_height units
    set margin [expr {round(2 * $units)}]
    foreach box $keepout {
        lassign $box x0 y0 x1 y1
        if {$x - $margin < $x1 && $x + $tile_width + $margin > $x0
                && $y - $margin < $y1 && $y + $tile_height + $margin > $y0} {
            return 0
        }
    }
    return 1
}

# Anchor of a tile: the centre of its bin's cells, or the nearest point of the
# bin that is clear of every overflow box
proc anchor {key centre_x centre_y} {
    global core bin units tile_width tile_height
    lassign $key column row
    set x0 [expr {[$core xMin] + $column * $bin}]
    set y0 [expr {[$core yMin] + $row * $bin}]
    set x1 [expr {min([$core xMax], $x0 + $bin) - $tile_width}]
    set y1 [expr {min([$core yMax], $y0 + $bin) - $tile_height}]
    set step [expr {round(2 * $units)}]
    set start_x [expr {min(max($centre_x - $tile_width / 2, $x0), $x1)}]
    set start_y [expr {min(max($centre_y - $tile_height / 2, $y0), $y1)}]
    for {set ring 0} {$ring * $step < $bin} {incr ring} {
        set best {}
        for {set dx [expr {-$ring}]} {$dx <= $ring} {incr dx} {
            foreach dy [lsort -unique [list [expr {$ring - abs($dx)}] [expr {abs($dx) - $ring}]]] {
                set x [expr {$start_x + $dx * $step}]
                set y [expr {$start_y + $dy * $step}]
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 && [clear_of_keepout $x $y]} {
                    return [list $x $y]
                }
            }
        }
    }
    return {}
}

# Tiles
# The scan inputs of the spare flip-flops wait on the scan tie until the
# chains are stitched, like every other flip-flop's.
set scan_tie [$block findNet scan_tie_lo]
$scan_tie setDoNotTouch 0
set placed_tiles 0
set spare_counts [dict create]
set report [open $results/5_1_spares.tsv w]
puts $report "tile\tclock\tinstance\tcell\tx_um\ty_um"
# The pool keeps its size from base to base: SPARE_TILES of the bins that
# qualify, those with most logic first.
set qualified {}
foreach key [dict keys $cells] {
    set area [lindex [dict get $cells $key] 0]
    if {$area >= $::env(SPARE_MIN_COVER) * $bin * $bin} {
        lappend qualified [list $key $area]
    }
}
set ranked [lsort -real -decreasing -index 1 $qualified]
set chosen {}
foreach item [lrange $ranked 0 [expr {$::env(SPARE_TILES) - 1}]] {
    lappend chosen [lindex $item 0]
}
puts "spares: [llength $qualified] bins qualify, [llength $chosen] take a tile"
foreach key [lsort -dictionary $chosen] {
    lassign [dict get $cells $key] area sum_x sum_y
    set position [anchor $key [expr {round($sum_x / $area)}] [expr {round($sum_y / $area)}]]
    if {![llength $position]} {
        puts "spares: bin $key has no point clear of the overflow boxes"
        continue
    }
    lassign $position anchor_x anchor_y
    lassign $key column row
    set name "spare_${column}_${row}"

    # Clock of the tile's flip-flop: that of most flip-flops in the bin
    set clock core_clk
    if {[dict exists $clocks $key]} {
        set votes [dict create]
        foreach root [dict get $clocks $key] {
            dict incr votes $root
        }
        set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
    }
    set clock_net [[$block findBTerm $clock] getNet]

    set tie [odb::dbInst_create $block [$db findMaster $::env(TIE_CELL)] ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    [$tie findITerm LO] connect $tie_net
    set y $anchor_y
    foreach row_cells $tile_rows {
        set x $anchor_x
        foreach entry $row_cells {
            lassign $entry cell kind index
            if {$kind eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block $cell ${name}_${kind}_$index]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getName] eq "CLK"} {
                        $iterm connect $clock_net
                    } elseif {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
                        continue
                    } elseif {[$mterm getName] in {SCD SCE}} {
                        $iterm connect $scan_tie
                    } else {
                        $iterm connect $tie_net
                    }
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {$kind ne "sdfxtp"} {
                $inst setDoNotTouch 1
            }
            dict incr spare_counts [[$inst getMaster] getName]
            puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $clock [$inst getName] \
                [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
            incr x [$cell getWidth]
        }
        incr y $site_height
    }
    $tie_net setDoNotTouch 1
    incr placed_tiles
}
close $report
$scan_tie setDoNotTouch 1

set total 0
set total_area 0.0
puts "spares: $placed_tiles tiles"
dict for {master count} $spare_counts {
    set cell [$db findMaster $master]
    set area [expr {$count * double([$cell getWidth]) * [$cell getHeight] / $units / $units}]
    puts [format "  %-32s %5d %9.1f um2" $master $count $area]
    incr total $count
    set total_area [expr {$total_area + $area}]
}
puts [format "spares: %d cells, %.1f um2" $total $total_area]
global_connect

write_db $results/5_1_spares.odb
write_def $results/5_1_spares.def
