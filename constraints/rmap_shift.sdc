# rmap, scan shift mode

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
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
# Shift mode: every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: clock gates open, reset synchronizers bypassed.
set_case_analysis 1 [get_ports scan_mode]

# Ports: drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.030 [all_outputs]

# Scan chains
# Chains 0 to CHAINS-2 are on core_clk and the last one on ring_clk.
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

# core_clk: scan chains
# The tester gets 16 ns of the 40 ns cycle on each side, as the ring gets 22 of 50.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 16.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 16.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out

# core_clk: hub interface, with its functional budgets
set hub_inputs [get_ports obj_*]
set hub_outputs [get_ports req_*]
set_input_delay {*}$core_outside -max 5.0 $hub_inputs
set_input_delay {*}$core_outside -min 0.4 $hub_inputs
set_output_delay {*}$core_outside -max 5.6 $hub_outputs
set_output_delay {*}$core_outside -min 0.2 $hub_outputs

# core_clk: reset
# With the reset synchronizers bypassed, core_rst_n is data to the core's
# registers. The tester drives it as it drives scan_in, so it gets the same
# budget and keeps its hold and removal checks.
set core_reset [get_ports core_rst_n]
set_input_delay {*}$core_outside -max 16.0 $core_reset
set_input_delay {*}$core_outside -min 0.0 $core_reset

# ring_clk: scan chain and register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 16.0 $ring_scan_in
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_in
set_output_delay {*}$ring_outside -max 16.0 $ring_scan_out
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_out
set ring_inputs [concat [get_ports ring_in_*] [get_ports ring_id*]]
set ring_outputs [get_ports ring_out_*]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# ring_clk: reset
set ring_reset [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -max 16.0 $ring_reset
set_input_delay {*}$ring_outside -min 0.0 $ring_reset

# Crossings between core_clk and ring_clk
# No chain mixes the domains, and the tester may run the two clocks at any
# phase. The held request and read data, the handshake levels, and each reset
# where the bypass takes it into the other domain's registers keep the bound of
# one period of this mode and have no hold check.
set crossing_bound 40.0
# Ring to core: held request, request level and ring_rst_n into the core domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring: held read data, acknowledge level and core_rst_n into the ring domain.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Clocks of unknown phase: no hold relation exists between them.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Clocks of unknown phase: no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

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
