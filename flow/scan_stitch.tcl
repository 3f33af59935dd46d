# Scan chains of rmap, stitched by location after global placement

set results $::env(RESULTS)
read_db $results/5_1_spares.odb

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set column_width [expr {50 * $units}]

source flow/clock_root.tcl

# Synchronizer instances, by name from the RTL
# A flat netlist keeps each instance's name as one part of a flip-flop's name,
# so a flip-flop inside a rmap_sync or rmap_reset_sync instance carries it.
set sync_names {}
foreach file $::env(RTL_SOURCES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    foreach {match name} [regexp -all -inline {\m(?:rmap_sync|rmap_reset_sync)\s+(?:#\s*\([^;]*?\)\s*)?(\w+)\s*[(\[]} $text] {
        dict set sync_names $name 1
    }
}
proc in_synchronizer {name} {
    global sync_names
    foreach part [split [string map {\\ ""} $name] ./] {
        if {[dict exists $sync_names [regsub {\[.*$} $part ""]]} {
            return 1
        }
    }
    return 0
}

# Scan flip-flops by clock
set tie_net [$block findNet scan_tie_lo]
set roots {}
set domains {}
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        set clock [$inst findITerm CLK_N]
    }
    set net [$clock getNet]
    if {![dict exists $roots $net]} {
        dict set roots $net [clock_root $net]
    }
    dict lappend domains [dict get $roots $net] $inst
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set ring_chain [expr {$chains - 1}]
foreach domain [dict keys $domains] {
    if {$domain ni {core_clk ring_clk}} {
        error "scan_stitch: [llength [dict get $domains $domain]] flip-flops are clocked from $domain"
    }
}

# Flip-flops of each chain
# The last chain takes the ring_clk flip-flops, which all sit in the ring
# bridge. The core_clk flip-flops are sorted west to east and cut into the
# other chains, so each chain covers a strip of the core. The scan ports stand
# where the footprint puts them, so each strip must reach within
# SCAN_PORT_REACH um of its chain's two ports: a chain starts no further east
# than its west port plus the reach, and the chain before it ends no further
# west than that chain's east port less the reach. Within those bounds the
# largest chain is made as small as it can be, and each cut then lies as near
# as it may to the cut of equal counts.
set core_flops [dict get $domains core_clk]
set ring_flops [dict get $domains ring_clk]
proc centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc port_span {block chain} {
    set xs {}
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
        set bterm [$block findBTerm $name]
        set box [$bterm getBBox]
        if {[$box xMax] <= [$box xMin]} {
            error "scan_stitch: $name has no placed pin"
        }
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}
# Flip-flops with their centre at most (or less than) X, in the sorted list
proc count_upto {xs x {strict 0}} {
    set low 0
    set high [llength $xs]
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        set value [lindex $xs $middle]
        if {$strict ? $value < $x : $value <= $x} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    return $low
}
set members [dict create $ring_chain $ring_flops]
set sorted [lsort -integer -index 0 [lmap inst $core_flops {list [centre_x $inst] $inst}]]
set xs [lmap item $sorted {lindex $item 0}]
set core_chains [expr {$chains - 1}]
set total [llength $sorted]
set reach [expr {round($::env(SCAN_PORT_REACH) * $units)}]
set lows [list 0]
set highs [list 0]
for {set chain 1} {$chain < $core_chains} {incr chain} {
    lassign [port_span $block [expr {$chain - 1}]] west east
    lappend lows [expr {[count_upto $xs [expr {$east - $reach}] 1] + 1}]
    lassign [port_span $block $chain] west east
    lappend highs [count_upto $xs [expr {$west + $reach}]]
}
proc cuts_within {size total core_chains lows highs} {
    set cuts [list 0]
    for {set chain 1} {$chain < $core_chains} {incr chain} {
        set cut [expr {min([lindex $highs $chain], [lindex $cuts end] + $size)}]
        if {$cut < [lindex $lows $chain] || $cut <= [lindex $cuts end]} {
            return {}
        }
        lappend cuts $cut
    }
    return [expr {$total - [lindex $cuts end] <= $size ? $cuts : {}}]
}
set size [expr {($total + $core_chains - 1) / $core_chains}]
while {[cuts_within $size $total $core_chains $lows $highs] eq {}} {
    incr size
    if {$size > $total} {
        error "scan_stitch: no cut of the core_clk flip-flops reaches every chain's scan ports"
    }
}
set cuts [list 0]
for {set chain 1} {$chain < $core_chains} {incr chain} {
    set low [expr {max([lindex $lows $chain], [lindex $cuts end] + 1, $total - ($core_chains - $chain) * $size)}]
    set high [expr {min([lindex $highs $chain], [lindex $cuts end] + $size)}]
    if {$low > $high} {
        set cuts [cuts_within $size $total $core_chains $lows $highs]
        break
    }
    lappend cuts [expr {min(max($chain * $total / $core_chains, $low), $high)}]
}
lappend cuts $total
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [lindex $cuts $chain]
    set last [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]
    dict set members $chain [lmap item [lrange $sorted $first $last] {lindex $item 1}]
}
puts "scan_stitch: core_clk chains of [join [lmap first [lrange $cuts 0 end-1] next [lrange $cuts 1 end] {expr {$next - $first}}] {, }] flip-flops, each within $::env(SCAN_PORT_REACH) um of its scan ports"

# Order within a chain
# Columns run north to south and back, an even number of them, so the chain ends
# at the north edge where it began. Falling-edge flip-flops go first, so each
# stage still shifts by one in every cycle.
proc serpentine {flops column_width} {
    set xs [lmap inst $flops {centre_x $inst}]
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $column_width)))}]
    set width [expr {max(1.0, double($right - $left + 1) / $columns)}]
    set keyed {}
    foreach inst $flops x $xs {
        set box [$inst getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {min($columns - 1, int(($x - $left) / $width))}]
        set falling [expr {[$inst findITerm CLK_N] ne "NULL" ? 0 : 1}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $falling $column $along $inst]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# Stitching
proc drives_anything {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}
proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}
set scan_en [port_net $block scan_en]
set buffer_master [$db findMaster $::env(SCAN_BUFFER)]
set report [open $results/5_2_scan_chains.tsv w]
puts $report "chain\tposition\tclock\tinstance"
$tie_net setDoNotTouch 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set flops [serpentine [dict get $members $chain] $column_width]
    set count [llength $flops]
    if {$count > $::env(SCAN_MAX_FLOPS)} {
        error "scan_stitch: chain $chain holds $count flip-flops"
    }

    # The last stage must not be a synchronizer's.
    if {[in_synchronizer [[lindex $flops end] getName]]} {
        set index [llength $flops]
        while {[incr index -1] >= 0 && [in_synchronizer [[lindex $flops $index] getName]]} {}
        if {$index < 0} {
            error "scan_stitch: chain $chain holds synchronizer stages only"
        }
        set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
    }

    set input [port_net $block "scan_in\[$chain\]"]
    set clock [expr {$chain == $ring_chain ? "ring_clk" : "core_clk"}]
    set position 0
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        set sce [$inst findITerm SCE]
        $scd disconnect
        $scd connect $input
        $sce disconnect
        $sce connect $scan_en
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_q_${chain}_$position"]
        }
        set input [$q getNet]
        puts $report "$chain\t$position\t$clock\t[string map {\\ ""} [$inst getName]]"
        incr position
    }

    # scan_out takes a buffer of its own beside the last stage.
    set output [port_net $block "scan_out\[$chain\]"]
    foreach iterm [$output getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            if {![drives_anything $old]} {
                odb::dbInst_destroy $old
            }
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    set box [[lindex $flops end] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan_stitch: chain $chain on $clock, $count flip-flops"
}
close $report

# Tie cells left without loads
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TIE_CELL) && ![drives_anything $inst]} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
        odb::dbNet_destroy $net
    }
}
global_connect

write_db $results/5_2_stitch.odb
write_def $results/5_2_stitch.def
