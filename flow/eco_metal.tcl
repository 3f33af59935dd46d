# Metal-only ECO of rmap: the patch joins spare cells of the routed base

set results $::env(RESULTS)
read_db $::env(ECO_BASE)/final.odb
set block [ord::get_db_block]

proc cell_table {} {
    set table [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $table
}
set before [cell_table]

# Edits
# Every net that gains or loses a pin is touched and is routed again.
set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] 1
}
proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco_metal: no net $name"
    }
    return $net
}
proc move_pin {inst pin name} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_metal: [$inst getName] has no pin $pin"
    }
    set net [find_net $name]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {$old eq $net} {
            return
        }
        $old setDoNotTouch 0
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc eco_add_net {name} {
    touch [odb::dbNet_create [ord::get_db_block] $name]
}
proc eco_connect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_metal: no cell $name"
    }
    move_pin $inst $pin $net
}

# A spare keeps its clock and scan pins, and its other inputs leave the
# tile's tie for the patch's nets.
set spares_used [dict create]
proc eco_use_spare {name pins role} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^spare_\d+_\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
        error "eco_metal: $name is no spare cell"
    }
    if {[dict exists $::spares_used $name]} {
        error "eco_metal: $name is taken twice"
    }
    dict set ::spares_used $name [list $kind $role]
    $inst setDoNotTouch 0
    foreach {pin net} $pins {
        move_pin $inst $pin $net
    }
    $inst setDoNotTouch 1
}

# A base cell that the patch no longer uses keeps its place and its inputs,
# and its outputs leave their nets.
set released 0
proc eco_release_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [regexp {^spare_} $name]} {
        error "eco_metal: $name is no base cell"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "eco_metal: $name still drives [$net getName]"
            }
            touch $net
            $iterm disconnect
        }
    }
    incr ::released
}

source $::env(ECO_METAL_PATCH)

# No cell is added, removed, resized or moved
set after [cell_table]
set changes 0
dict for {name entry} $before {
    if {![dict exists $after $name]} {
        puts "eco_metal: $name removed"
        incr changes
    } elseif {[dict get $after $name] ne $entry} {
        puts "eco_metal: $name was $entry, now [dict get $after $name]"
        incr changes
    }
}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        puts "eco_metal: $name added"
        incr changes
    }
}
if {$changes} {
    error "eco_metal: $changes cells differ from the base"
}

# Touched nets lose their wires
set handle [open $results/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts $handle $name
}
close $handle

set kinds [dict create]
dict for {name entry} $spares_used {
    dict incr kinds [lindex $entry 0]
}
puts "eco_metal: [dict size $spares_used] spares taken ([join [lmap {kind count} $kinds {list $kind $count}] {, }]),\
      [dict size $touched] nets touched, $released base cells released, no cell added, removed, resized or moved"

write_db $results/1_patch.odb
write_def $results/1_patch.def
