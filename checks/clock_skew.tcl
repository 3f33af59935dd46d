# Clock insertion delay and skew at one corner, with propagated clocks

foreach lef $::env(LEFS) {
    read_lef $lef
}
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_def $::env(DEF)

# The SDC propagates the clocks once it knows that the tree is built.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The tree's own figures, without margins
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate

# Parasitics
# A routed DEF is extracted with the kit's rules for this corner. A DEF
# without wires only has placement, so the wires are estimated from it.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    define_process_corner -ext_model_index 0 $::env(CORNER)
    extract_parasitics -ext_model_file $::env(RC_RULES)
    # The timer sees extracted wires only once they are read back as SPEF.
    set spef [file join $::env(WORK) clock_skew_$::env(CORNER).spef]
    write_spef $spef
    read_spef $spef
    puts "PARASITICS extracted"
} else {
    source $::env(RC_ESTIMATE)
    estimate_parasitics -placement
    puts "PARASITICS estimated"
}

# Slew at listed pins
if {[info exists ::env(SLEW_PINS)]} {
    foreach pattern $::env(SLEW_PINS) {
        foreach pin [get_pins -quiet $pattern] {
            puts "PIN SLEW [get_full_name $pin] [get_property $pin slew_max]"
        }
    }
}

foreach clock [all_clocks] {
    report_clock_latency -clocks $clock -digits 3
}
report_clock_skew -setup -digits 3
report_clock_skew -hold -digits 3
puts "CLOCK SKEW DONE"
