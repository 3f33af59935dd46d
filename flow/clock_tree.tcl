# Clock trees of rmap, then setup and hold repair at both corners

set results $::env(RESULTS)
read_db $results/5_3_dplace.odb
source flow/corners.tcl
source flow/setup_repair.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Trees of core_clk and ring_clk
# The top of the core_clk tree, its gate copies and the buffers of the
# ungated registers are placed by the clock structure script. The tree builder
# then builds only below them, one tree for each leaf net, and the ring_clk
# tree from its pin. No tree is delayed on purpose for hold, since the leaf
# balance below sets the arrivals.
source flow/clock_structure.tcl
source flow/clock_leaves.tcl
estimate_parasitics -placement
set tree_nets [lmap net $leaf_nets {$net getName}]
lappend tree_nets [[[$block findBTerm ring_clk] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_buffer $::env(CTS_SINK_BUFFER) -max_sink_slew $::env(CTS_SINK_SLEW) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones -no_tree_balance
detailed_placement

# Clock nets without a buffer
# The tree builder may leave a gate or port with ten registers or fewer
# driving them directly, which counts as no tree at sign-off.
set block [ord::get_db_block]
set roots {}
foreach inst [$block getInsts] {
    if {[regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
foreach port {core_clk ring_clk} {
    lappend roots [[$block findBTerm $port] getNet]
}
set mended 0
foreach net $roots {
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {__clkbuf_} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        insert_buffer -net [$net getName] -buffer_cell $::env(CTS_LEAF_BUFFER) \
            -buffer_name clock_leaf -net_name clock_leaf_net
        incr mended
    }
}
puts "clock_tree: $mended clock nets given a buffer"

# Far ring_clk sinks
# The builder can leave a few ring bridge registers that lie hundreds of
# micrometres apart on one leaf, whose routed wire then breaks the clock slew
# limit. Such a register moves to the ring_clk leaf whose driver is nearest,
# where that is under half as far. The ring_clk leaves are all ungated, so any
# of them may take it.
proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set ring_leaves {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_ring_clk [$inst getName]]} {
        dict set ring_leaves [$inst getName] [list [[$inst findITerm X] getNet] {*}[centre_of $inst]]
    }
}
set far_limit [expr {$::env(CLOCK_SINK_REACH) * [$block getDbUnitsPerMicron]}]
set moved 0
dict for {name leaf} $ring_leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [centre_of [$iterm getInst]] sink_x sink_y
        set own [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
        if {$own <= $far_limit} {
            continue
        }
        set best $net
        set best_distance $own
        dict for {other entry} $ring_leaves {
            lassign $entry other_net other_x other_y
            set distance [expr {abs($sink_x - $other_x) + abs($sink_y - $other_y)}]
            if {$distance < $best_distance} {
                set best $other_net
                set best_distance $distance
            }
        }
        if {$best ne $net && $best_distance < $own / 2} {
            $iterm disconnect
            $iterm connect $best
            incr moved
        }
    }
}
dict for {name leaf} $ring_leaves {
    set net [lindex $leaf 0]
    if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy [$block findInst $name]
        odb::dbNet_destroy $net
    }
}
puts "clock_tree: $moved far ring_clk registers moved to a nearer leaf"
detailed_placement

# Leaf balance at the slow corner, on the arrivals that the tree gives
set ::clock_tree_built 1
read_modes
balance_leaves $leaf_drivers $::env(CLOCK_DELAY_CELLS) $::env(CLOCK_DELAY_ROUNDS) $::env(CLOCK_DELAY_TOLERANCE)

# Port delays follow the tree
# With the tree built, the SDC counts every port delay from the mean clock
# arrival at the registers.
read_modes
report_clock_latency -digits 3
report_clock_skew -digits 3
report_corners placement

# Limits, then setup at the slow corner
# The lanes' SRAM enables now drive the copied gates, and the tree moved
# cells, so the slew and load limits are repaired first.
estimate_parasitics -placement
repair_limits
estimate_parasitics -placement
repair_failing_setup
detailed_placement

# Hold at both corners of both modes
set_extraction_rules_file $::env(RC_RULES_MIN)
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
set_extraction_rules_file $::env(RC_RULES_MAX)

global_connect
check_placement -verbose

# Results
report_design_area
report_corners placement
report_checks -path_delay max -scenes slow -group_path_count 3 -format end -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -format end -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
set scan_en [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_en getITerms]] pins"

write_db $results/7_cts.odb
write_def $results/7_cts.def
