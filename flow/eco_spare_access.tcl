# Spare pins that the router cannot reach with the base's wiring held

set results $::env(RESULTS)
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $::env(ECO_BASE)/final.def
set block [ord::get_db_block]

# Held and released nets
# A tile's tie net is routed again whenever one of its spares is taken, so it
# is released here as in the routing of a change. Every other signal net keeps
# its wires.
set released [dict create]
foreach net [$block getNets] {
    if {[regexp {^spare_\d+_\d+_tie_lo$} [$net getName]]} {
        dict set released [$net getName] 1
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
source flow/eco_hold.tcl
puts "spare_access: [hold_nets $block $released] nets held, [dict size $released] tie nets released"

# Probes
# A spare's output has no net in the base, so the base's router kept no way
# onto it. Each spare gate's output joins its first input on a net of its own,
# and the tie net reaches the other inputs.
set probes [dict create]
set count 0
foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_\d+_[a-z0-9]+_\d+$} [$inst getName]]} {
        continue
    }
    set output {}
    set input {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
            set output $iterm
        } elseif {$input eq "" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"
                  && [dict exists $released [[$iterm getNet] getName]]} {
            set input $iterm
        }
    }
    if {$output eq "" || $input eq ""} {
        continue
    }
    set net [odb::dbNet_create $block spare_probe_[incr count]]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
    $output connect $net
    dict set probes $net [list $output $input $tie]
}
puts "spare_access: $count spare outputs probed"

# Routing on the layers that a change may use
# The router stops on the first pins that it cannot enter and names them, so
# these pins are taken out and the route runs again until every pin left has a
# way in. The global route wants the timing of the real session.
set ::clock_tree_built 1
source flow/corners.tcl
estimate_parasitics -placement
set_routing_layers -signal $::env(ECO_METAL_LAYERS)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
set top_layer [lindex [split $::env(ECO_METAL_LAYERS) -] end]
set shut [dict create]
for {set round 1} {1} {incr round} {
    set failed [catch {tee -variable messages [list detailed_route -bottom_routing_layer met1 \
        -top_routing_layer $top_layer -no_timing -droute_end_iter 1]} result]
    set named 0
    foreach {match instance pin} [regexp -all -inline {No access point for (\S+)/(\S+?)[ .]} $messages] {
        if {[dict exists $shut "$instance $pin"]} {
            continue
        }
        set inst [$block findInst $instance]
        set iterm [$inst findITerm $pin]
        dict set shut "$instance $pin" [[$inst getMaster] getName]
        incr named
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $probes $net]} {
            lassign [dict get $probes $net] output input tie
            $output disconnect
            $input disconnect
            $input connect $tie
            dict unset probes $net
            odb::dbNet_destroy $net
        } elseif {$net ne "NULL"} {
            $iterm disconnect
        }
    }
    puts "spare_access: round $round, [dict size $shut] pins shut in"
    if {!$failed} {
        break
    }
    if {!$named} {
        error "spare_access: the router failed without naming a pin: $result"
    }
}

set handle [open $results/spare_access.tsv w]
puts $handle "instance\tpin\tcell"
foreach key [lsort -dictionary [dict keys $shut]] {
    lassign $key instance pin
    puts $handle "$instance\t$pin\t[dict get $shut $key]"
}
close $handle
puts "spare_access: [dict size $shut] spare pins have no way in with the base's wiring held"
