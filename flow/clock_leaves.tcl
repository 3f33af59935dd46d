# Leaves of the core_clk tree

# Register and SRAM pins below a leaf, through its clock buffers
proc leaf_sinks {net} {
    set sinks {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[regexp {__clkbuf_|__clkinv_} [[$inst getMaster] getName]]} {
            lappend sinks {*}[leaf_sinks [[$inst findITerm X] getNet]]
        } else {
            lappend sinks $pin
        }
    }
    return $sinks
}

proc leaf_arrivals {driver} {
    set values {}
    set output [expr {[$driver findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]
    foreach pin [leaf_sinks [[$driver findITerm $output] getNet]] {
        set arrival [get_property [get_pins [$pin getName]] arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e6} {
            lappend values $arrival
        }
    }
    return [lsort -real $values]
}

# The gate copies and the ungated registers' buffers, found by their cells and names
proc leaf_drivers {} {
    set drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *__sdlclkp_* [[$inst getMaster] getName]] || [string match clock_direct_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    return $drivers
}

proc leaf_input {driver} {
    return [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
}

# Leaf balance
# Each leaf's tree is built on its own, so a gate copy with three SRAM pins
# ends far sooner than one with 600 registers. A leaf that ends early gets a
# delay cell in front of its driver, the largest that still fits the gap to
# the latest leaf. The cells' delays are measured after each round and used
# for the next, so the gaps close in a few rounds.
proc balance_leaves {drivers estimates rounds tolerance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set measured {}
    foreach {cell delay} $estimates {
        dict set measured $cell {}
    }
    set new {}
    set count 0
    for {set round 1} {$round <= $rounds} {incr round} {
        estimate_parasitics -placement
        foreach {name cell} $new {
            dict lappend measured $cell [expr {[get_property [get_pins $name/X] arrival_max_rise] \
                                             - [get_property [get_pins $name/A] arrival_max_rise]}]
        }
        set new {}
        set latest {}
        set all {}
        foreach driver $drivers {
            set values [leaf_arrivals $driver]
            if {[llength $values]} {
                dict set latest $driver [lindex $values end]
                lappend all [lindex $values 0] [lindex $values end]
            }
        }
        set top [tcl::mathfunc::max {*}$all]
        puts [format "leaf balance round %d: leaves from %.3f to %.3f ns" $round [tcl::mathfunc::min {*}$all] $top]
        foreach {driver arrival} $latest {
            set gap [expr {$top - $arrival}]
            set choice ""
            foreach {cell delay} $estimates {
                set values [dict get $measured $cell]
                if {[llength $values]} {
                    set delay [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                }
                if {$gap >= $tolerance && $delay <= $gap - $tolerance / 2.0} {
                    set choice $cell
                    break
                }
            }
            if {$choice eq ""} {
                continue
            }
            set input [leaf_input $driver]
            set box [$driver getBBox]
            incr count
            # The driver is held against repair, which also stops a buffer in front of it.
            unset_dont_touch [$driver getName]
            insert_buffer -buffer_cell $choice -load_pins [get_pins [$driver getName]/$input] \
                -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
                -buffer_name clock_delay_$count -net_name clock_delay_net_$count
            set_dont_touch [$driver getName]
            foreach pin [[[$driver findITerm $input] getNet] getITerms] {
                if {[$pin isOutputSignal]} {
                    set_dont_touch [[$pin getInst] getName]
                    lappend new [[$pin getInst] getName] $choice
                }
            }
        }
        if {![llength $new]} {
            break
        }
        detailed_placement
    }
    puts "leaf balance: $count delay cells"
}
