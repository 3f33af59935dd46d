# Synthesis of rmap at the slow corner, with the settings as KEY VALUE words
set settings [dict create {*}$argv]
set out [dict get $settings out]
file mkdir $out
set_thread_count [dict get $settings threads]

# Libraries
read_liberty [dict get $settings liberty]
read_liberty [dict get $settings sram_liberty]
read_lef -tech [dict get $settings tech_lef]
read_lef -library {*}[dict get $settings lefs]

# Cells that stay out of the datapath
# Clock buffers and clock delay cells belong to the tree builder, and clock gates
# come from rmap_clock_gate alone. Scan insertion swaps plain flip-flops, so scan
# and enable flip-flops are barred too (an enable flip-flop's scan twin is also
# 0.2 ns slower).
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_*
    sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__einvn_* sky130_fd_sc_hd__einvp_* sky130_fd_sc_hd__ebufn_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_*
    sky130_fd_sc_hd__macro_sparecell sky130_fd_sc_hd__diode_*
}

# Design rules and registers
# Keep every register of the text under its own name and polarity, so that the
# edge-1 address copies and the synchronizer stages are not joined.
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_tie_cells -per_port

# Sources
set files {}
set list [open [dict get $settings files]]
foreach line [split [read $list] "\n"] {
    if {[string trim $line] ne ""} { lappend files [string trim $line] }
}
close $list
set include_options {}
foreach folder [dict get $settings includes] { lappend include_options -include $folder }
read_rtl -top rmap -parameter LANES=[dict get $settings lanes] {*}$include_options {*}$files

# Constraints
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Clock gates stay, also one whose enable is constant.
set_dont_touch [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# Build for 85% of the period and leave the rest to the wires from the input
# stage in the south band to the address registers beside the SRAMs, which the
# estimate does not see. At 85% the area was the same as at the full period.
set_layout_estimate -figures {aim 0.85}

synthesize -stages $out/stages -removed $out/removed.txt

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_checks -path_count 500 -format end > $out/endpoints.txt
report_check_types -violators > $out/electrical.txt
write_register_record -flat $out/registers.tsv

# Cell counts by kind
set all [get_cells *]
set macros [get_cells -filter "is_macro"]
set flops [get_cells -filter "ref_name =~ sky130_fd_sc_hd__df*"]
set gates [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set buffers [get_cells -filter "is_buffer"]
set inverters [get_cells -filter "is_inverter"]
set ties [get_cells -filter "ref_name =~ sky130_fd_sc_hd__conb_*"]
set cell_area 0.0
set macro_area 0.0
foreach cell $all {
    if {[get_property $cell is_macro]} {
        set macro_area [expr {$macro_area + [get_property $cell area]}]
    } else {
        set cell_area [expr {$cell_area + [get_property $cell area]}]
    }
}
set counts [open $out/counts.txt w]
puts $counts "lanes [dict get $settings lanes]"
puts $counts "cells [llength $all]"
puts $counts "standard_cells [expr {[llength $all] - [llength $macros]}]"
puts $counts "flops [llength $flops]"
puts $counts "clock_gates [llength $gates]"
puts $counts "buffers [llength $buffers]"
puts $counts "inverters [llength $inverters]"
puts $counts "ties [llength $ties]"
puts $counts "macros [llength $macros]"
puts $counts [format "standard_cell_area_um2 %.1f" $cell_area]
puts $counts [format "macro_area_um2 %.1f" $macro_area]
puts $counts [format "worst_slack_ideal_clock_ns %.3f" [worst_slack -max]]
puts $counts [format "total_negative_slack_ideal_clock_ns %.3f" [total_negative_slack -max]]
close $counts

write_netlist $out/synth.v
