# Steps of the flow that use laypnr's own commands, sourced by the stage scripts

# Tree repair of a routed clock tree, judged by skew alone; the command
# reroutes and extracts the wires again after each round.
proc repair_routed_clock_tree {max_skew rounds extract_args route_args} {
    repair_clock_tree -max_skew $max_skew -no_timing -judge_by skew \
        -rounds $rounds -more_rounds -extract_args $extract_args -route_args $route_args
}
