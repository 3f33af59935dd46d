# Database, netlist and timing of the metal-only revision, from its spliced DEF

set results $::env(RESULTS)
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_def $results/final.def
write_db $results/final.odb
write_verilog $results/final.v

set ::clock_tree_built 1
source flow/corners.tcl
source flow/routed_edits.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Timing on the extracted wires
extract_corners metal
foreach scene {slow shift_slow} {
    puts "setup $scene"
    report_checks -path_delay max -scenes $scene -format slack_only -digits 3
}
foreach scene {fast slow shift_fast shift_slow} {
    puts "hold $scene"
    report_checks -path_delay min -scenes $scene -format slack_only -digits 3
}
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_antennas
