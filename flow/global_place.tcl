# Global placement of rmap, timing-driven on the functional constraints

set results $::env(RESULTS)
read_db $results/4_power.odb
source flow/views.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set depth [expr {round($::env(SRAM_REGISTER_DEPTH) * $units)}]
set margin [expr {round($::env(SRAM_REGISTER_MARGIN) * $units)}]
set core [$block getCoreArea]

# SRAM pin registers
# Each data, address, select and write pin of an SRAM has a register of its
# own. Those registers go into a region along the face that carries the pin,
# so the data registers stay within about 100 um of their pins and each
# address copy beside its pin group. A region reaches at most halfway across
# the channel to the next SRAM.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SRAM_MASTER)} {
        lappend srams $inst
    }
}
proc reach {sram face} {
    global srams core depth halo
    set box [$sram getBBox]
    switch $face {
        south {set room [expr {[$box yMin] - [$core yMin]}]}
        north {set room [expr {[$core yMax] - [$box yMax]}]}
        west {set room [expr {[$box xMin] - [$core xMin]}]}
        east {set room [expr {[$core xMax] - [$box xMax]}]}
    }
    foreach other $srams {
        set near [$other getBBox]
        set across [expr {$face in {north south}
            ? [$near xMin] < [$box xMax] && [$near xMax] > [$box xMin]
            : [$near yMin] < [$box yMax] && [$near yMax] > [$box yMin]}]
        if {$other eq $sram || !$across} {
            continue
        }
        switch $face {
            south {set gap [expr {[$box yMin] - [$near yMax]}]}
            north {set gap [expr {[$near yMin] - [$box yMax]}]}
            west {set gap [expr {[$box xMin] - [$near xMax]}]}
            east {set gap [expr {[$near xMin] - [$box xMax]}]}
        }
        if {$gap > 0} {
            set room [expr {min($room, $gap / 2)}]
        }
    }
    return [expr {min($depth, $room - $halo)}]
}
set grouped 0
set regions 0
foreach sram $srams {
    set box [$sram getBBox]
    set faces {}
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [regexp {^clk} [[$iterm getMTerm] getName]]} {
            continue
        }
        set register_pin [expr {[$iterm isOutputSignal] ? "D" : "Q"}]
        set register NULL
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[[$other getMTerm] getName] eq $register_pin && [$inst findITerm SCD] ne "NULL"} {
                set register $inst
            }
        }
        if {$register eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set distances [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        set face [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict lappend faces $face [list $register $x $y]
    }
    dict for {face pins} $faces {
        set reach [reach $sram $face]

        # Runs of up to SRAM_REGISTER_RUN neighbouring pins share a region, so a
        # register stays near its own pin along the face.
        set along [expr {$face in {north south} ? 1 : 2}]
        set runs {}
        set run {}
        foreach item [lsort -integer -index $along $pins] {
            if {[llength $run] == $::env(SRAM_REGISTER_RUN)
                    || ([llength $run] && [lindex $item $along] - [lindex $run end $along] > 2 * $margin)} {
                lappend runs $run
                set run {}
            }
            lappend run $item
        }
        lappend runs $run

        foreach run $runs {
            set low [expr {[lindex $run 0 $along] - $margin}]
            set high [expr {[lindex $run end $along] + $margin}]
            switch $face {
                south {set area [list $low [expr {[$box yMin] - $halo - $reach}] $high [expr {[$box yMin] - $halo}]]}
                north {set area [list $low [expr {[$box yMax] + $halo}] $high [expr {[$box yMax] + $halo + $reach}]]}
                west {set area [list [expr {[$box xMin] - $halo - $reach}] $low [expr {[$box xMin] - $halo}] $high]}
                east {set area [list [expr {[$box xMax] + $halo}] $low [expr {[$box xMax] + $halo + $reach}] $high]}
            }
            set area [list [expr {max([lindex $area 0], [$core xMin])}] [expr {max([lindex $area 1], [$core yMin])}] \
                           [expr {min([lindex $area 2], [$core xMax])}] [expr {min([lindex $area 3], [$core yMax])}]]
            set name "[string map {\\ "" [ _ ] _ . _} [$sram getName]]_${face}_[incr regions]"
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            odb::dbBox_create $region {*}$area
            set group [odb::dbGroup_create $region $name]
            foreach item $run {
                $group addInst [lindex $item 0]
                incr grouped
            }
        }
    }
}
puts "global_place: $grouped SRAM pin registers in $regions regions beside their pins"

# Placement leaves the netlist alone. Its own buffering, done on a still
# crowded placement, added over a quarter to the cell area, and repair after
# legalization needs far fewer buffers.
set options [list -timing_driven -density $::env(PLACE_DENSITY) -keep_resize_below_overflow 0]
if {$::env(PLACE_ROUTE_TARGET) > 0} {
    # The placer judges routes on the tracks that the router will use, and
    # swells cells where they would be short, up to PLACE_MAX_DENSITY.
    foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    lappend options -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTE_TARGET) \
        -routability_max_density $::env(PLACE_MAX_DENSITY)
}
global_placement {*}$options
global_connect

# The regions guide global placement only, because legalization inside such
# small regions fails on some registers. The registers stay together in one
# plain group, which detailed placement holds in place once they are legal.
set members {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    lappend members {*}[$group getInsts]
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
}
set registers [odb::dbGroup_create $block sram_pin_registers]
foreach inst $members {
    $registers addInst $inst
}

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3

write_db $results/5_1_gplace.odb
write_def $results/5_1_gplace.def
