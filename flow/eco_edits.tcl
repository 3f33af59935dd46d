# ECO steps on the routed rmap

set ::eco_new {}
set ::eco_flops {}
set ::eco_old_nets {}
set ::eco_targets {}

# The routed database holds the clock tree as dont_touch, so a connection to
# a clock net or a clock gate is made with the marks lifted for that edit only.
proc eco_touching {objects script} {
    set marked {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend marked $object
        }
    }
    set status [catch {uplevel 1 $script} result]
    foreach object $marked {
        $object setDoNotTouch 1
    }
    if {$status} {
        error $result
    }
    return $result
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no cell $name"
    }
    return $master
}

# Connects a pin, and keeps the net that it leaves for the sweep and the counts.
proc eco_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    eco_touching [list $inst $old $net] {
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend ::eco_old_nets [$old getName]
        }
        if {$net ne "NULL"} {
            $iterm connect $net
        }
    }
}

# Patch commands

proc eco_add_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    odb::dbNet_create [ord::get_db_block] $name
}

proc eco_add_cell {name master pins} {
    set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    dict for {pin net} $pins {
        eco_pin $inst $pin [eco_net $net]
    }
    lappend ::eco_new $name
}

# A new flip-flop becomes its scan twin, as in the base's scan swap. Its clock
# and scan pins are connected once it has a place.
proc eco_add_flop {name master roots} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> library flop]} {
        error "eco: $name ($master) is no flip-flop with a scan twin"
    }
    set inst [odb::dbInst_create [ord::get_db_block] [eco_master ${library}s$flop] $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    lappend ::eco_new $name
    dict set ::eco_flops $name $roots
}

proc eco_connect {name pin net} {
    eco_pin [eco_inst $name] $pin [eco_net $net]
}

proc eco_remove_cell {name} {
    set inst [eco_inst $name]
    set ::eco_new [lsearch -all -inline -exact -not $::eco_new $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            lappend ::eco_old_nets [[$iterm getNet] getName]
        }
    }
    eco_touching [list $inst] {
        odb::dbInst_destroy $inst
    }
}

# A register that the change removes leaves its scan chain: whatever its
# output still drives once the patch is in is the next stage's scan path,
# which then takes the register's own scan input.
proc eco_remove_flop {name} {
    set inst [eco_inst $name]
    set scan_input [[$inst findITerm SCD] getNet]
    set output [[$inst findITerm Q] getNet]
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                eco_pin [$iterm getInst] [[$iterm getMTerm] getName] $scan_input
            }
        }
        foreach bterm [$output getBTerms] {
            error "eco: $name drives the port [$bterm getName]"
        }
    }
    eco_remove_cell $name
}

proc eco_replace_flop {name master} {
    if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> library flop]} {
        error "eco: $name cannot become $master"
    }
    set old [eco_inst $name]
    set inst [odb::dbInst_create [ord::get_db_block] [eco_master ${library}s$flop] ${name}__eco]
    foreach iterm [$old getITerms] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {$net ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
            eco_pin $inst $pin $net
        }
    }
    set box [$old getBBox]
    eco_remove_cell $name
    $inst rename $name
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend ::eco_new $name
}

# Places

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each new cell starts at the mean place of the cells that it connects to.
# Nets of many pins (resets, scan enable) and clock nets do not count. New
# cells that see only new cells take their place in a later pass. A place on
# an SRAM moves out to the nearest side, MARGIN beyond its edge.
proc eco_place_new {names margin} {
    set block [ord::get_db_block]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    set waiting $names
    for {set pass 0} {$pass < 50 && [llength $waiting]} {incr pass} {
        set still {}
        set placed {}
        foreach name $waiting {
            set inst [$block findInst $name]
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
                        || [llength [$net getITerms]] > 24} {
                    continue
                }
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour ne $inst && [$neighbour isPlaced]} {
                        lassign [eco_centre $neighbour] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs]} {
                lappend placed [list $inst [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                                    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
            } else {
                lappend still $name
            }
        }
        foreach item $placed {
            lassign $item inst x y
            foreach macro $macros {
                lassign $macro left bottom right top
                if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                    set sides [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
                                   [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
                    lassign [lindex [lsort -integer -index 0 $sides] 0] distance x y
                }
            }
            set master [$inst getMaster]
            set x [expr {$x - [$master getWidth] / 2}]
            set y [expr {$y - [$master getHeight] / 2}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            dict set ::eco_targets [$inst getName] [list $x $y]
        }
        if {![llength $placed]} {
            break
        }
        set waiting $still
    }
    if {[llength $waiting]} {
        error "eco: no neighbour places for [llength $waiting] new cells: [lrange $waiting 0 5]"
    }
}

# Nearby spares
# A new gate whose kind a free spare cell has within REACH of its first place
# takes that spare instead: the spare's inputs leave its tie for the gate's
# nets, and the new cell goes. The spare keeps its place and size. Returns the
# names of the new cells that are left.
proc eco_use_spares {names reach} {
    set block [ord::get_db_block]
    set free [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} [$inst getName] -> kind] && $kind ni {sdfxtp tie}} {
            set used 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isInputSignal] && $net ne "NULL" && ![regexp {^spare_\d+_\d+_tie_lo$} [$net getName]]} {
                    set used 1
                }
            }
            if {!$used} {
                dict lappend free $kind $inst
            }
        }
    }
    set left {}
    set taken 0
    foreach name $names {
        set inst [$block findInst $name]
        regexp {__([a-z0-9]+?)(?:_\d+)?$} [[$inst getMaster] getName] -> kind
        if {[dict exists $::eco_flops $name] || ![dict exists $free $kind]} {
            lappend left $name
            continue
        }
        lassign [eco_centre $inst] x y
        set best {}
        foreach spare [dict get $free $kind] {
            lassign [eco_centre $spare] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$distance <= $reach && (![llength $best] || $distance < [lindex $best 0])} {
                set best [list $distance $spare]
            }
        }
        if {![llength $best]} {
            lappend left $name
            continue
        }
        set spare [lindex $best 1]
        dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $spare]
        $spare setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set pin [$spare findITerm [[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} {
                error "eco: spare [$spare getName] has no pin [[$iterm getMTerm] getName] of $name"
            }
            $iterm disconnect
            if {[$pin getNet] ne "NULL"} {
                [$pin getNet] setDoNotTouch 0
                $pin disconnect
            }
            $pin connect $net
        }
        $spare setDoNotTouch 1
        odb::dbInst_destroy $inst
        incr taken
    }
    puts "eco: $taken new gates take a spare cell within [expr {$reach / [$block getDbUnitsPerMicron]}] um"
    return $left
}

# Sizes of the new cells
# A new cell takes the weakest size of its kind whose drive resistance times
# the load of its net, estimated from the first places, stays within TARGET
# (ns). The patch takes its sizes from the new synthesis, which knew nothing
# of the distances in the layout, so repair would otherwise buffer most long
# new nets. A second pass sees the larger inputs of the cells driven.
proc eco_size_new {names target} {
    set resized {}
    for {set pass 0} {$pass < 2} {incr pass} {
        estimate_parasitics -placement
        foreach name $names {
            set inst [eco_inst $name]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_\d+$} $master -> kind]} {
                continue
            }
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set output [[$iterm getMTerm] getName]
                    set load [get_property [get_nets -of_objects [get_pins $name/$output]] capacitance]
                }
            }
            if {$output eq ""} {
                continue
            }
            set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
            # Each corner's library has the cell, and the slowest drive counts.
            set sizes {}
            foreach cell [lsort -unique [lmap cell [get_lib_cells ${kind}_*] {get_name $cell}]] {
                set other [[ord::get_db] findMaster $cell]
                if {$other eq "NULL" || [get_property [lindex [get_lib_cells $cell] 0] dont_use]
                        || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
                    continue
                }
                set resistance [tcl::mathfunc::max {*}[lmap pin [get_lib_pins $cell/$output] {
                    get_property $pin drive_resistance
                }]]
                lappend sizes [list $resistance $cell]
            }
            set chosen ""
            foreach entry [lsort -real -decreasing -index 0 $sizes] {
                lassign $entry resistance cell
                set chosen $cell
                if {$resistance * $load <= $target} {
                    break
                }
            }
            if {$chosen ne "" && $chosen ne $master} {
                replace_cell $name $chosen
                dict set resized $name 1
            }
        }
    }
    return [dict size $resized]
}

# Fill cells within a window round each new cell make way, so that the cell
# can be legalized beside its neighbours. Returns the count removed.
proc eco_clear_fill {names half_width rows} {
    set block [ord::get_db_block]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set bin [expr {4 * $half_width}]
    set windows {}
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set window [list [expr {[$box xMin] - $half_width}] [expr {[$box yMin] - $rows * $row_height}] \
                        [expr {[$box xMax] + $half_width}] [expr {[$box yMax] + $rows * $row_height}]]
        for {set column [expr {[lindex $window 0] / $bin}]} {$column <= [lindex $window 2] / $bin} {incr column} {
            dict lappend windows $column $window
        }
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
            continue
        }
        set box [$inst getBBox]
        set column [expr {[$box xMin] / $bin}]
        set hit 0
        foreach key [list [expr {$column - 1}] $column [expr {$column + 1}]] {
            if {![dict exists $windows $key]} {
                continue
            }
            foreach window [dict get $windows $key] {
                lassign $window left bottom right top
                if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                break
            }
        }
        if {$hit} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# Legal places for the new cells, with every other cell held where it is.
# A cell that lands further than DISTANCE from its first place goes back there
# with a wider window of fill cleared, up to TRIES times.
proc eco_place_legal {distance window tries} {
    set block [ord::get_db_block]
    set names $::eco_new
    set cleared 0
    for {set try 0} {$try <= $tries} {incr try} {
        incr cleared [eco_clear_fill $names $window [expr {2 << $try}]]
        eco_legalize
        set far {}
        foreach name $::eco_new {
            set inst [$block findInst $name]
            lassign [dict get $::eco_targets $name] x y
            lassign [$inst getLocation] legal_x legal_y
            if {abs($legal_x - $x) + abs($legal_y - $y) > $distance} {
                lappend far $name
            }
        }
        puts "eco: legal places, try [expr {$try + 1}]: [llength $far] cells further than\
              [expr {$distance / double([$block getDbUnitsPerMicron])}] um from their first place"
        if {![llength $far] || $try == $tries} {
            break
        }
        foreach name $far {
            lassign [dict get $::eco_targets $name] x y
            [$block findInst $name] setLocation $x $y
        }
        set names $far
        set window [expr {2 * $window}]
    }
    return $cleared
}

proc eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_new [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Clock leaves
# A new flip-flop joins the nearest leaf net of its own clock: the tree below
# the clock gate (or clock port) that it is clocked from in the new synthesis,
# or below a copy of that gate. The walk stops at other clock gates, so a flip-flop
# of the free-running clock never lands behind a gate.
proc eco_clock_leaves {roots} {
    set block [ord::get_db_block]
    set nets {}
    foreach root $roots {
        set bterm [$block findBTerm $root]
        if {$bterm ne "NULL"} {
            lappend nets [$bterm getNet]
        } else {
            lappend nets [[[eco_inst $root] findITerm GCLK] getNet]
        }
    }
    set leaves {}
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK CLK_N} && [$inst findITerm SCD] ne "NULL"} {
                incr sinks
            } elseif {[eco_is_buffer $inst 1]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                            && [[$output getNet] getSigType] eq "CLOCK"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# A new flip-flop joins the clock leaf whose buffer or nearest flip-flop lies
# closest to it, so that it adds the least wire to a leaf: a leaf whose buffer
# is near may still spread its flip-flops far, and a branch to its far side
# slows the edges of all of them.
proc eco_connect_clocks {} {
    dict for {name roots} $::eco_flops {
        set inst [eco_inst $name]
        lassign [eco_centre $inst] x y
        set best NULL
        set best_distance inf
        foreach leaf [eco_clock_leaves $roots] {
            set driver [eco_net_driver $leaf]
            if {$driver eq "NULL"} {
                continue
            }
            set distance inf
            foreach iterm [$leaf getITerms] {
                set other [$iterm getInst]
                if {$other eq $inst} {
                    continue
                }
                lassign [eco_centre $other] other_x other_y
                set distance [expr {min($distance, abs($other_x - $x) + abs($other_y - $y))}]
            }
            if {$distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        if {$best eq "NULL"} {
            error "eco: no clock leaf below $roots for $name"
        }
        set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
        eco_pin $inst $pin $best
        puts [format "eco: %s on clock leaf %s, %.1f um from its nearest pin" $name [$best getName] \
                  [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
    }
}

# Scan chains
# Each chain is read from the base's chain list, and a new flip-flop goes in
# just ahead of the nearest stage of the same clock and edge, so that its
# neighbour keeps its own position in the order of falling and rising stages
# and the chain's last stage stays the same.
proc eco_read_chains {path} {
    set block [ord::get_db_block]
    set names {}
    foreach inst [$block getInsts] {
        dict set names [string map {\\ ""} [$inst getName]] $inst
    }
    set chains {}
    set handle [open $path]
    gets $handle
    while {[gets $handle line] >= 0} {
        lassign [split $line "\t"] chain position clock name
        if {![dict exists $names $name]} {
            error "eco: chain $chain stage $position, $name, is not in the database"
        }
        dict lappend chains $chain [list $clock [dict get $names $name]]
    }
    close $handle
    return $chains
}

proc eco_stitch_new {chains} {
    set block [ord::get_db_block]
    dict for {name roots} $::eco_flops {
        set inst [eco_inst $name]
        set falling [expr {[$inst findITerm CLK_N] ne "NULL"}]
        set clock [eco_clock_port [[$inst findITerm [expr {$falling ? "CLK_N" : "CLK"}]] getNet]]
        lassign [eco_centre $inst] x y
        set best {}
        set best_distance inf
        dict for {chain stages} $chains {
            foreach stage $stages index [eco_range [llength $stages]] {
                lassign $stage stage_clock other
                if {$stage_clock ne $clock || $other eq $inst
                        || ([$other findITerm CLK_N] ne "NULL") != $falling} {
                    continue
                }
                lassign [eco_centre $other] other_x other_y
                set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                if {$distance < $best_distance} {
                    set best [list $chain $index $other]
                    set best_distance $distance
                }
            }
        }
        if {![llength $best]} {
            error "eco: no scan chain on $clock for $name"
        }
        lassign $best chain index next
        set scan_input [[$next findITerm SCD] getNet]
        set scan_enable [[$next findITerm SCE] getNet]
        set output [[$inst findITerm Q] getNet]
        if {$output eq "NULL"} {
            set output [odb::dbNet_create $block "${name}_scan"]
            eco_pin $inst Q $output
        }
        eco_pin $inst SCD $scan_input
        eco_pin $inst SCE $scan_enable
        eco_pin $next SCD $output
        dict set chains $chain [linsert [dict get $chains $chain] $index [list $clock $inst]]
        puts "eco: $name joins chain $chain at stage $index, ahead of [$next getName]"
    }
    return $chains
}

proc eco_range {count} {
    set values {}
    for {set index 0} {$index < $count} {incr index} {
        lappend values $index
    }
    return $values
}

# Clock port at the root of a clock net, through the tree and the clock gates
proc eco_clock_port {net} {
    for {set hop 0} {$hop < 64} {incr hop} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [eco_net_driver $net]
        if {$driver eq "NULL"} {
            error "eco: clock net [$net getName] has no driver"
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            error "eco: clock of [$net getName] passes [[$driver getMaster] getName]"
        }
        set net [$input getNet]
    }
    error "eco: clock net [$net getName] is too deep"
}

# Removed stages leave the chain lists too. Each chain is then traced in the
# database from its scan input port, through any buffers, to its scan output
# port, and must hold exactly the listed stages.
proc eco_check_chains {chains path} {
    set block [ord::get_db_block]
    set handle [open $path w]
    puts $handle "chain\tposition\tclock\tinstance"
    set faults 0
    dict for {chain stages} $chains {
        set listed {}
        foreach stage $stages {
            lassign $stage clock inst
            if {![catch {$inst getName} name]} {
                lappend listed $inst
                puts $handle "$chain\t[expr {[llength $listed] - 1}]\t$clock\t[string map {\\ ""} $name]"
            }
        }
        set traced [eco_trace_chain $chain]
        if {$traced ne $listed} {
            puts "eco: chain $chain traces [llength $traced] stages in the database, against [llength $listed] listed"
            incr faults
        }
    }
    close $handle
    return $faults
}

# From a stage's output, the scan input that it reaches through buffers, or
# the chain's scan output port
proc eco_next_stage {net port} {
    set frontier [list $net]
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set further {}
        foreach net $frontier {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return port
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    return $inst
                }
                if {[$iterm isInputSignal] && [eco_is_buffer $inst 0]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend further [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $further
    }
    return ""
}

proc eco_trace_chain {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set stages {}
    while {[llength $stages] < 4000} {
        set next [eco_next_stage $net "scan_out\[$chain\]"]
        if {$next eq "port"} {
            return $stages
        }
        if {$next eq ""} {
            puts "eco: chain $chain breaks after [llength $stages] stages"
            return $stages
        }
        lappend stages $next
        set net [[$next findITerm Q] getNet]
    }
    return $stages
}

# Buffers and delay cells, and with INVERTERS set also inverters
proc eco_is_buffer {inst inverters} {
    set name [[$inst getMaster] getName]
    if {$inverters && [regexp {__(clk)?inv(lp)?_\d+$} $name]} {
        return 1
    }
    regexp {__(clkbuf|buf|dlygate4sd\d|dlymetal6s\d+|clkdlybuf4s\d+)_\d+$} $name
}

# Every instance's master and place, for the counts
proc eco_cell_table {} {
    set table {}
    foreach inst [[ord::get_db_block] getInsts] {
        lassign [$inst getLocation] x y
        dict set table [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getType] \
                                            $x $y [$inst getOrient]]
    }
    return $table
}
