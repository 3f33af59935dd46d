# Top level of the core_clk tree, placed from the floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Floorplan by query
# The SRAM columns give the lane centres and the free strips between them. The
# south band lies under the eta SRAMs, and the channel between the two SRAM
# rows. The trunk comes down the centre strip from the clock pin.
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_eta_table* [$inst getName]]} {
        set box [$inst getBBox]
        lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                             [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
}
set columns [lsort -real -index 0 $columns]
set lane_x [lmap column $columns {lindex $column 0}]
set eta_bottom [lindex $columns 0 1]
set eta_top [lindex $columns 0 2]
set channel_top $core_top
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_curvature_table* [$inst getName]]} {
        set channel_top [expr {min($channel_top, [[$inst getBBox] yMin] / double($dbu))}]
    }
}
set band_y [expr {($core_bottom + $eta_bottom) / 2.0}]
set channel_y [expr {($eta_top + $channel_top) / 2.0}]
set split_y [expr {($eta_bottom + $eta_top) / 2.0}]
set clock_pin [[$block findBTerm core_clk] getBBox]
set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2.0 / $dbu}]
set west_x [expr {([lindex $lane_x 0] + [lindex $lane_x 1]) / 2.0}]
set east_x [expr {([lindex $lane_x 2] + [lindex $lane_x 3]) / 2.0}]
puts [format "clock structure: lanes at %s, band at y %.1f, channel at y %.1f, trunk at x %.1f" \
          [join [lmap x $lane_x {format %.1f $x}] " "] $band_y $channel_y $pin_x]

# New cells and nets
# A net never takes the name of a cell, since the parasitics file would then
# name the net's inner nodes like the cell's pins.
proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    return $net
}

proc clock_cell {master name x y input output} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    if {$input ne ""} {
        [$inst findITerm A] connect $input
    }
    [$inst findITerm X] connect $output
    return $inst
}

# Trunk and taps
# Each arm is a chain of the strongest clock buffer, no link longer than
# CLOCK_TRUNK_LINK, so that the arms' delays follow their lengths. The arms
# are mirrored about the trunk, and each side splits halfway up its strip
# into a riser to the channel and one to the band, so every tap is the same
# number of buffers and about the same length of wire from the clock pin.
set trunk_cell $::env(CLOCK_TRUNK_CELL)
set link $::env(CLOCK_TRUNK_LINK)
set trunk_cells {}

proc trunk_arm {from to_x to_y label} {
    upvar trunk_cells trunk_cells link link trunk_cell trunk_cell
    set driver [lindex $from 0]
    set x0 [lindex $from 1]
    set y0 [lindex $from 2]
    set length [expr {abs($to_x - $x0) + abs($to_y - $y0)}]
    set links [expr {max(1, int(ceil($length / $link)))}]
    set net [[$driver findITerm X] getNet]
    for {set step 1} {$step <= $links} {incr step} {
        set x [expr {$x0 + ($to_x - $x0) * $step / double($links)}]
        set y [expr {$y0 + ($to_y - $y0) * $step / double($links)}]
        set output [clock_net "clock_${label}_$step"]
        set cell [clock_cell $trunk_cell "clock_${label}_$step" $x $y $net $output]
        lappend trunk_cells $cell
        set net $output
    }
    return [list $cell $to_x $to_y]
}

set port_net [[$block findBTerm core_clk] getNet]
set root_output [clock_net clock_root]
set root [clock_cell $trunk_cell clock_root $pin_x [expr {$core_top - 10}] "" $root_output]
# The port's own loads move behind the root below.
set port_loads [$port_net getITerms]
[$root findITerm A] connect $port_net
lappend trunk_cells $root

set centre [trunk_arm [list $root $pin_x [expr {$core_top - 10}]] $pin_x $channel_y trunk]
set taps {}
set middle_y [expr {($band_y + $channel_y) / 2.0}]
foreach {side side_x lanes} [list west $west_x {0 1} east $east_x {2 3}] {
    set node [trunk_arm $centre $side_x $channel_y $side]
    set middle [trunk_arm $node $side_x $middle_y ${side}_middle]
    set rows [list channel [trunk_arm $middle $side_x $channel_y ${side}_up] \
                  band [trunk_arm $middle $side_x $band_y ${side}_down]]
    foreach lane $lanes {
        foreach {row from} $rows {
            set tap [trunk_arm $from [lindex $lane_x $lane] [lindex $from 2] tap_${lane}_$row]
            dict set taps [list $lane $row] [lindex $tap 0]
        }
    }
}
puts "clock structure: [llength $trunk_cells] trunk and tap buffers"

# Sinks by tap
# A register or SRAM clock pin belongs to the tap of its lane column and row:
# the channel above the middle of the eta SRAMs, the band below.
proc tap_of {iterm} {
    upvar lane_x lane_x split_y split_y dbu dbu
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best 0
    for {set lane 1} {$lane < [llength $lane_x]} {incr lane} {
        if {abs($x - [lindex $lane_x $lane]) < abs($x - [lindex $lane_x $best])} {
            set best $lane
        }
    }
    return [list $best [expr {$y > $split_y ? "channel" : "band"}]]
}

# Gate copies
# Every clock gate gets a copy at each tap whose area holds its registers or
# SRAM pins, on the same enable and test pins, so a gate's leaves never share
# a branch with another tap's. The copy sits by its tap, and the tree builder
# carries its clock to the registers.
set gate_cell $::env(CLOCK_GATE_CELL)
set leaf_nets {}
set leaf_drivers {}
set gates {}
foreach pin $port_loads {
    set inst [$pin getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set copies 0
foreach gate $gates {
    set groups {}
    foreach pin [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$pin isInputSignal]} {
            dict lappend groups [tap_of $pin] $pin
        }
    }
    # The gate itself stays on the tap with most of its pins.
    set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups] 0]
    set base [regsub -all {[^A-Za-z0-9]+} [string map {.u_cell ""} [$gate getName]] _]
    foreach {tap pins} $groups {
        set tap_cell [dict get $taps $tap]
        set tap_net [[$tap_cell findITerm X] getNet]
        set box [$tap_cell getBBox]
        if {$tap eq $largest} {
            set inst $gate
            $inst swapMaster [$db findMaster $gate_cell]
            [$inst findITerm CLK] disconnect
            [$inst findITerm CLK] connect $tap_net
            set net [[$inst findITerm GCLK] getNet]
        } else {
            set name "${base}_[join $tap _]"
            set inst [odb::dbInst_create $block [$db findMaster $gate_cell] $name]
            [$inst findITerm CLK] connect $tap_net
            foreach enable {GATE SCE} {
                [$inst findITerm $enable] connect [[$gate findITerm $enable] getNet]
            }
            set net [clock_net $name]
            [$inst findITerm GCLK] connect $net
            foreach pin $pins {
                $pin disconnect
                $pin connect $net
            }
            incr copies
        }
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
        lappend leaf_nets $net
        lappend leaf_drivers $inst
    }
}
puts "clock structure: [llength $gates] gates, $copies copies"

# Registers without a gate
# Each tap drives them through a buffer of their own, which stands where a gate
# copy stands at the other taps, so every leaf is the same number of cells
# below its tap.
set direct {}
foreach pin $port_loads {
    set inst [$pin getInst]
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
        dict lappend direct [tap_of $pin] $pin
    }
}
foreach {tap pins} $direct {
    set tap_cell [dict get $taps $tap]
    set box [$tap_cell getBBox]
    set name "clock_direct_[join $tap _]"
    set net [clock_net $name]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    lappend leaf_drivers [clock_cell $::env(CLOCK_DIRECT_CELL) $name [expr {[$box xMin] / double($dbu)}] \
                              [expr {[$box yMin] / double($dbu)}] [[$tap_cell findITerm X] getNet] $net]
    lappend leaf_nets $net
}
puts "clock structure: [llength $leaf_nets] leaf nets"

# The structure is placed legally and kept by the later steps.
detailed_placement
foreach cell [concat $trunk_cells $leaf_drivers] {
    set_dont_touch [$cell getName]
}
