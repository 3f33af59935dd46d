# Arrivals on the base of a metal-only patch's inputs

set results $::env(RESULTS)
read_db $::env(ECO_BASE)/final.odb
set ::clock_tree_built 1
source flow/corners.tcl
read_spef -corner slow $::env(ECO_BASE)/11_eco_max.spef
set block [ord::get_db_block]

set ports [open $results/patch_ports.tsv]
gets $ports
set handle [open $results/patch_arrivals.tsv w]
puts $handle "port\tnet\tarrival_ns"
while {[gets $ports line] >= 0} {
    lassign [split $line \t] direction port name
    set net [$block findNet $name]
    if {$direction ne "input" || $net eq "NULL"} {
        continue
    }
    set arrival 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin [get_pins [$iterm getName]]
            set arrival [get_property $pin arrival_max]
        }
    }
    puts $handle "$port\t$name\t$arrival"
}
close $handle
close $ports
