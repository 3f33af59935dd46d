# Timer part of the hand-off view check

# Every finding is printed after a marker word, for the Python part to read.
proc marker {text} {
    puts "views-check $text"
}

if {$::env(VIEWS_JOB) eq "liberty"} {
    marker "read begin"
    read_liberty $::env(VIEWS_LIBERTY)
    marker "read end"

    foreach cell [get_lib_cells */*] {
        marker "cell [get_name $cell]"
        foreach pin [get_lib_pins -of_objects $cell] {
            marker "pin [get_name $pin] [get_property $pin direction]"
        }
        # Clock tree arcs have no related pin
        foreach arc [concat {*}[get_timing_edges -of_objects $cell]] {
            set from [$arc from]
            marker "arc [expr {$from eq "NULL" ? "-" : [$from name]}] [[$arc to] name] [$arc role]"
        }
    }
    marker "done"
    exit
}

foreach library $::env(VIEWS_LIBRARIES) {
    read_liberty $library
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_DESIGN)

marker "read begin"
read_sdc $::env(VIEWS_SDC)
marker "read end"

marker "spef begin"
read_spef -max $::env(VIEWS_SPEF_MAX)
read_spef -min $::env(VIEWS_SPEF_MIN)
marker "spef end"

foreach clock [all_clocks] {
    marker "clock [get_name $clock] [get_property $clock period] [get_property $clock is_propagated]"
}

# The raw resets have a bound from the pin but no input delay, and the
# curvature SRAMs' unused port 1 clocks are tied off, so those two kinds of
# check are left out. The caller checks that every port is constrained.
marker "setup begin"
check_setup -verbose -unconstrained_endpoints -multiple_clock -loops -generated_clocks
marker "setup end"
marker "done"
