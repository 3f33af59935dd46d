# Extraction and routing after edits on the routed rmap

# The maximum rules time the slow scenes and the minimum ones the fast scenes.
# Each extraction is written out and read back for its own scenes, and the
# last one stays as the SPEF of the final wires.
proc extract_corners {stage} {
    foreach {rules corner scenes} [list $::env(RC_RULES_MAX) max {slow shift_slow} \
                                        $::env(RC_RULES_MIN) min {fast shift_fast}] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        set spef $::env(RESULTS)/${stage}_$corner.spef
        write_spef $spef
        foreach scene $scenes {
            read_spef -corner $scene $spef
        }
    }
}

proc net_pins {net} {
    lsort [lmap pin [$net getITerms] {$pin getName}]
}

# Records every cell's master and every net's pins, and opens an incremental
# global route, ahead of the edits.
proc begin_edits {} {
    set block [ord::get_db_block]
    set ::edit_masters {}
    foreach inst [$block getInsts] {
        dict set ::edit_masters [$inst getName] [[$inst getMaster] getName]
    }
    set ::edit_connections {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            dict set ::edit_connections [$net getName] [net_pins $net]
        }
    }
    global_route -start_incremental
}

# Places the new and resized cells, with every other cell held, and routes
# again every net whose pins changed or whose cells moved or changed size.
# Returns the count of cells that are new or resized.
proc end_edits {label drc_report} {
    set block [ord::get_db_block]
    set locked {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::edit_masters $name] && [dict get $::edit_masters $name] eq [[$inst getMaster] getName]} {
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
        set touched [expr {![dict exists $::edit_connections $name] \
                           || [dict get $::edit_connections $name] ne [net_pins $net]}]
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![dict exists $::edit_masters [$inst getName]] \
                || [dict get $::edit_masters [$inst getName]] ne [[$inst getMaster] getName]} {
                set touched 1
                break
            }
        }
        if {$touched && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr rerouted
        }
    }
    puts "$label: $changed cells new or resized, $rerouted nets routed again"
    global_route -end_incremental

    if {$changed} {
        detailed_route -output_drc $drc_report -bottom_routing_layer met1 \
            -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]
    }
    return $changed
}
