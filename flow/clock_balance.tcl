# Leaf balance of the routed rmap at the slow corner

set results $::env(RESULTS)
read_db $results/9_droute.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/routed_edits.tcl
source flow/clock_leaves.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Spread of the registers and SRAM pins of each clock at the slow corner
proc report_spread {label} {
    set spreads {}
    foreach clock {core_clk ring_clk} {
        set values {}
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {[string is double -strict $arrival] && $arrival > -1e6} {
                lappend values $arrival
            }
        }
        set values [lsort -real $values]
        puts [format "%s: %s at slow, %d pins from %.3f to %.3f ns, spread %.3f ns" $label $clock \
                  [llength $values] [lindex $values 0] [lindex $values end] \
                  [expr {[lindex $values end] - [lindex $values 0]}]]
        dict set spreads $clock [expr {[lindex $values end] - [lindex $values 0]}]
    }
    return $spreads
}

# The delay cells in front of a leaf's driver, nearest first
proc leaf_delays {driver} {
    set delays {}
    set inst $driver
    while 1 {
        set input [$inst findITerm [leaf_input $inst]]
        set source ""
        foreach pin [[$input getNet] getITerms] {
            if {[$pin isOutputSignal]} {
                set source [$pin getInst]
            }
        }
        if {$source eq "" || ![string match clock_delay_* [$source getName]]} {
            return $delays
        }
        lappend delays $source
        set inst $source
    }
}

proc latest_arrival {driver} {
    return [lindex [leaf_arrivals $driver] end]
}

# Balance rounds on the routed wires
# The leaves were balanced on estimated wires, and the routes move them apart
# again by up to a few tenths of a nanosecond. Each round aims every leaf's
# latest pin into a window of CLOCK_BALANCE_WINDOW below the latest pin of
# all. A leaf far below gets one more delay cell, as on the estimated wires.
# A leaf within a delay cell's reach of the window is tuned instead by the
# size of its driver or of one of its delay cells: each size is tried in the
# timer on the extracted wires and the one that lands nearest the middle of
# the window is kept.
set window $::env(CLOCK_BALANCE_WINDOW)
set delay_cells [dict keys $::env(CLOCK_DELAY_CELLS)]
set sizes [list $::env(CLOCK_BALANCE_DELAY_SIZES) $::env(CLOCK_BALANCE_GATE_SIZES) $::env(CLOCK_BALANCE_BUFFER_SIZES)]
set added 0
set measured {}
# A round's edits also move the latest leaves, by a few hundredths of a
# nanosecond either way, so the rounds stop as soon as the core_clk spread is
# within CLOCK_BALANCE_TARGET: further rounds chased the latest leaf upwards
# and widened the spread again.
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
    extract_corners 9_balance
    set spread [dict get [report_spread "balance round $round"] core_clk]
    if {$spread <= $::env(CLOCK_BALANCE_TARGET)} {
        puts [format "balance round %d: spread %.3f ns within %.3f ns, so the rounds stop" $round $spread \
                  $::env(CLOCK_BALANCE_TARGET)]
        break
    }

    # Delay of each kind of delay cell, as placed and routed
    set measured {}
    foreach inst [$block getInsts] {
        if {[string match clock_delay_* [$inst getName]]} {
            set name [$inst getName]
            dict lappend measured [[$inst getMaster] getName] \
                [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
    }
    set smallest 1e9
    foreach {cell estimate} $::env(CLOCK_DELAY_CELLS) {
        if {[dict exists $measured $cell]} {
            set values [dict get $measured $cell]
            dict set delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        } else {
            dict set delays $cell $estimate
        }
        set smallest [expr {min($smallest, [dict get $delays $cell])}]
    }

    set latest {}
    foreach driver [leaf_drivers] {
        set arrival [latest_arrival $driver]
        if {$arrival ne ""} {
            dict set latest $driver $arrival
        }
    }
    set top [tcl::mathfunc::max {*}[dict values $latest]]
    set aim [expr {$top - $window / 2.0}]

    begin_edits
    set tuned 0
    set padded 0
    foreach {driver arrival} $latest {
        set gap [expr {$top - $arrival}]
        if {$gap <= $window} {
            continue
        }

        # Far below: one more delay cell
        if {$gap >= $smallest + $window / 2.0} {
            set choice ""
            foreach cell $delay_cells {
                if {[dict get $delays $cell] <= $gap - $window / 2.0} {
                    set choice $cell
                    break
                }
            }
            set input [leaf_input $driver]
            set box [$driver getBBox]
            incr added
            unset_dont_touch [$driver getName]
            insert_buffer -buffer_cell $choice -load_pins [get_pins [$driver getName]/$input] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name clock_delay_balance_$added -net_name clock_delay_balance_net_$added
            set_dont_touch [$driver getName]
            foreach pin [[[$driver findITerm $input] getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    set_dont_touch [[$pin getInst] getName]
                }
            }
            incr padded
            continue
        }

        # Within reach: the size that lands nearest the aim
        set best ""
        set best_miss [expr {abs($arrival - $aim)}]
        foreach inst [concat [list $driver] [leaf_delays $driver]] {
            set original [[$inst getMaster] getName]
            foreach family $sizes {
                if {[lsearch $family $original] < 0} {
                    continue
                }
                unset_dont_touch [$inst getName]
                foreach master $family {
                    if {$master eq $original} {
                        continue
                    }
                    replace_cell [$inst getName] $master
                    set trial [latest_arrival $driver]
                    if {$trial <= $top && abs($trial - $aim) < $best_miss} {
                        set best [list $inst $master]
                        set best_miss [expr {abs($trial - $aim)}]
                    }
                }
                replace_cell [$inst getName] $original
                set_dont_touch [$inst getName]
            }
        }
        if {$best ne ""} {
            lassign $best inst master
            unset_dont_touch [$inst getName]
            replace_cell [$inst getName] $master
            set_dont_touch [$inst getName]
            incr tuned
        }
    }
    puts [format "balance round %d: latest leaf at %.3f ns, %d delay cells added, %d cells resized" \
              $round $top $padded $tuned]
    set changed [end_edits "balance round $round" $results/9_balance_drc.rpt]
    if {!$changed} {
        break
    }
}
extract_corners 9_balance
report_spread "balanced tree"
puts "clock balance: $added delay cells added"

check_antennas
global_connect
check_placement -verbose
report_design_area

write_db $results/9_balance.odb
write_def $results/9_balance.def
