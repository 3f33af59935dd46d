# Setup repair held to the fan-in of the ends that fail

# Unbounded, setup repair on a placement resizes most cells of the design and
# rebuffers thousands of nets, mostly on paths that already meet. Every other
# cell is kept from it for the call, so only the failing cones change.
proc repair_failing_setup {} {
    set failing {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -slack_max 0.0] {
        lappend failing [get_property $path endpoint]
    }
    if {![llength $failing]} {
        puts "setup repair: no failing ends"
        return
    }
    set cone {}
    foreach cell [get_fanin -to $failing -only_cells] {
        dict set cone [get_full_name $cell] 1
    }
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $cone [$inst getName]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "setup repair: [llength $failing] failing ends, [dict size $cone] cells in their fan-in"
    repair_timing -setup
    foreach inst $held {
        $inst setDoNotTouch 0
    }
}
