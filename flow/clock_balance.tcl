# Clock balance of the routed rmap at the slow corner

set results $::env(RESULTS)
read_db $results/9_droute.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/routed_edits.tcl
source $::env(LAYOUT_HOOKS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]
set route_args "-bottom_routing_layer met1 -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] end]"

# Arrival of the clock at each register and SRAM clock pin, on the slow
# corner's extracted wires. Pins that no clock reaches are left out.
proc sink_arrivals {clock} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            dict set arrivals [get_full_name $pin] $arrival
        }
    }
    return $arrivals
}

proc report_arrivals {label} {
    foreach clock {core_clk ring_clk} {
        set values [lsort -real [dict values [sink_arrivals $clock]]]
        puts [format "%s: %s at slow, %d pins from %.3f to %.3f ns, spread %.3f ns" $label $clock \
                  [llength $values] [lindex $values 0] [lindex $values end] \
                  [expr {[lindex $values end] - [lindex $values 0]}]]
    }
}

# The cell that drives a pin's net, or an empty string at a port
proc driver_of {iterm} {
    foreach pin [[$iterm getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "CLOCK"} {
            return $pin
        }
    }
    return ""
}

proc output_pin {inst} {
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    return ""
}

proc pin_arrival {iterm} {
    get_property [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]] arrival_max_rise
}

# Tree repair on the routed wires
# The tree builder balances on estimated wires, and on the routed ones the
# registers of core_clk spread over 0.5 ns at the slow corner. Its own repair
# of a routed tree evens them out, reroutes and extracts again.
extract_corners 9_balance
report_arrivals "routed tree"
repair_routed_clock_tree $::env(CLOCK_BALANCE_SKEW) $::env(CLOCK_BALANCE_ROUNDS) \
    "-ext_model_file $::env(RC_RULES_MAX)" $route_args

# Sizing rounds
# The tree repair leaves the SRAM clock pins, behind their lanes' gates, and a
# few gated branches up to 0.8 ns after the other registers, mostly behind a
# weak buffer or gate that drives a long wire. Each round sets the window of
# CLOCK_BALANCE_WINDOW that leaves the fewest leaves outside. A late leaf gets
# the next size on the slowest cell of its way up to the root, among the cells
# whose pins are all late enough for the expected gain. An early leaf's buffer
# gets the next smaller size, down to clkbuf_8, which keeps the clock pins'
# slew low.
set sizes {
    {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
}
proc larger_size {master} {
    foreach family $::sizes {
        set index [lsearch $family $master]
        if {$index >= 0 && $index < [llength $family] - 1} {
            return [lindex $family [expr {$index + 1}]]
        }
    }
    return ""
}
proc smaller_size {master} {
    set family [lindex $::sizes 0]
    set index [lsearch $family $master]
    if {$index > [lsearch $family sky130_fd_sc_hd__clkbuf_8]} {
        return [lindex $family [expr {$index - 1}]]
    }
    return ""
}

for {set round 1} {$round <= $::env(CLOCK_BALANCE_SIZE_ROUNDS)} {incr round} {
    extract_corners 9_balance
    report_arrivals "balance round $round"

    set arrivals [sink_arrivals core_clk]

    # Earliest pin below each cell of the tree, the earliest and latest pin of
    # each leaf, and each leaf's way up to the root
    set below {}
    set leaves {}
    set first {}
    set paths {}
    foreach {name arrival} $arrivals {
        set iterm [$block findITerm $name]
        set leaf [driver_of $iterm]
        if {![dict exists $leaves $leaf] || $arrival > [dict get $leaves $leaf]} {
            dict set leaves $leaf $arrival
        }
        if {![dict exists $first $leaf] || $arrival < [dict get $first $leaf]} {
            dict set first $leaf $arrival
        }
        set inst $leaf
        set path {}
        while {$inst ne ""} {
            lappend path $inst
            if {![dict exists $below $inst] || $arrival < [dict get $below $inst]} {
                dict set below $inst $arrival
            }
            set input [clock_input $inst]
            if {$input eq ""} {
                break
            }
            set inst [driver_of $input]
        }
        dict set paths $leaf $path
    }

    # The window that leaves the fewest leaves outside
    set earliest 0
    set outside -1
    foreach low [lsort -real [dict values $first]] {
        set count 0
        foreach leaf [dict keys $leaves] {
            if {[dict get $first $leaf] < $low || [dict get $leaves $leaf] > $low + $::env(CLOCK_BALANCE_WINDOW)} {
                incr count
            }
        }
        if {$outside < 0 || $count < $outside} {
            set earliest $low
            set outside $count
        }
    }
    set latest [expr {$earliest + $::env(CLOCK_BALANCE_WINDOW)}]

    set grow {}
    set touched {}
    set late 0
    foreach {leaf arrival} [lsort -stride 2 -index 1 -real -decreasing $leaves] {
        set excess [expr {$arrival - $latest}]
        if {$excess <= 0} {
            break
        }
        incr late
        set path [dict get $paths $leaf]
        set changed 0
        foreach inst $path {
            if {[dict exists $grow $inst]} {
                set changed 1
            }
        }
        if {$changed} {
            continue
        }

        set slowest ""
        set slowest_stage 0
        set held "the root"
        foreach inst $path {
            set input [clock_input $inst]
            if {$input eq ""} {
                break
            }
            set stage [expr {[pin_arrival [output_pin $inst]] - [pin_arrival $input]}]
            set slack [expr {[dict get $below $inst] - $earliest}]
            if {$slack < $::env(CLOCK_BALANCE_LARGER_GAIN) * $stage || [dict exists $touched $inst]} {
                set held [format "%s at %.3f ns below, stage %.3f ns" [$inst getName] [dict get $below $inst] $stage]
                break
            }
            set master [[$inst getMaster] getName]
            if {[larger_size $master] ne "" && $stage > $slowest_stage} {
                set slowest $inst
                set slowest_stage $stage
            }
        }
        if {$slowest ne ""} {
            dict set grow $slowest [larger_size [[$slowest getMaster] getName]]
        } else {
            puts [format "balance round %d: %s late by %.3f ns, held by %s" $round [$leaf getName] $excess $held]
            continue
        }
        foreach inst $path {
            dict set touched $inst 1
        }
    }

    set shrink {}
    set early 0
    foreach {leaf arrival} $first {
        if {$arrival >= $earliest} {
            continue
        }
        incr early
        set master [smaller_size [[$leaf getMaster] getName]]
        if {$master ne "" && ![dict exists $touched $leaf]} {
            dict set shrink $leaf $master
        }
    }
    puts [format "balance round %d: window %.3f to %.3f ns, %d late leaves, %d early leaves, %d cells larger, %d smaller" \
              $round $earliest $latest $late $early [dict size $grow] [dict size $shrink]]
    if {![dict size $grow] && ![dict size $shrink]} {
        break
    }

    begin_edits
    foreach {inst master} [dict merge $grow $shrink] {
        replace_cell [$inst getName] $master
    }
    end_edits "balance round $round" $results/9_balance_drc.rpt
}
extract_corners 9_balance
report_arrivals "balanced tree"

check_antennas
global_connect
check_placement -verbose
report_design_area

write_db $results/9_balance.odb
write_def $results/9_balance.def
