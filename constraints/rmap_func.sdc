# rmap, functional mode

# Clocks
create_clock -name core_clk -period 12.475 [get_ports core_clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical 25 C view only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Scan controls
# Functional mode holds both at 0: every scan-data pin is deselected, every clock
# gate follows its own enable and the reset synchronizers are in the reset path.
# A flow that must repair shift paths in the same session sets scan_controls_free
# to 1 and gets the two ports timed as core inputs instead.
if {[info exists ::scan_controls_free] && $::scan_controls_free} {
    set free_scan_controls [get_ports {scan_en scan_mode}]
} else {
    set free_scan_controls {}
    # Functional mode: scan shift and test mode are off.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: clock gates and reset synchronizers work normally.
    set_case_analysis 0 [get_ports scan_mode]
}

# Ports: drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Scan chains
# Chains 0 to CHAINS-2 are on core_clk and the last one on ring_clk. In this mode
# nothing samples them, so they get the budgets of the functional ports of their
# clock and every port keeps a setup and a hold check.
set chains [llength [get_ports scan_in*]]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $chains - 1} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set ring_scan_in [get_ports "scan_in\[[expr {$chains - 1}]\]"]
set ring_scan_out [get_ports "scan_out\[[expr {$chains - 1}]\]"]

source /opt/signoff/sdc.tcl

# core_clk: hub interface
set core_outside [at_mean_arrival core_clk]
set hub_inputs [concat [get_ports obj_*] $core_scan_in $free_scan_controls]
set hub_outputs [concat [get_ports req_*] $core_scan_out]
set_input_delay {*}$core_outside -max 5.0 $hub_inputs
set_input_delay {*}$core_outside -min 0.4 $hub_inputs
set_output_delay {*}$core_outside -max 5.6 $hub_outputs
set_output_delay {*}$core_outside -min 0.2 $hub_outputs

# ring_clk: register ring
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [concat [get_ports ring_in_*] [get_ports ring_id*] $ring_scan_in]
set ring_outputs [concat [get_ports ring_out_*] $ring_scan_out]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Crossings between core_clk and ring_clk
# Held request fields and held read data stay still from before their level
# changes until that change has passed the destination synchronizer, so every
# path between the domains, levels included, is bounded by one core_clk period
# and has no hold check.
set crossing_bound 12.475
# Ring to core: held request and its level into the core synchronizers.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: held read data and acknowledge level into the ring synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous clocks: no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Resets
# Both resets are asserted asynchronously and clear the first stages of the
# reset synchronizers in both domains. Their release is synchronized, so the
# paths are bounded like the crossings and have no hold check.
# Raw reset into the synchronizers of both domains.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Asynchronous assertion: no hold relation to either clock.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# Slew limit
# OpenSTA takes a slew limit on the design, its ports and its clocks, never on
# one pin, and sign-off holds the SRAM address and mask pins, whose view asks
# for 0.04 ns, to the design's limit. The design gets the cells' own 1.5 ns, so
# that no net is buffered for a tighter edge than its cells need. Layout holds
# the SRAM pins to 0.5 ns through its copy of the view, inside the 0.75 ns that
# the specification keeps there, and the clock network stays at 0.75 ns as its
# structure was planned.
set_max_transition 1.5 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
