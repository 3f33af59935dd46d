# Detailed placement of rmap, after the scan chains

set results $::env(RESULTS)
read_db $results/5_2_stitch.odb
source flow/views.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# Port buffers
# Every hub and ring port gets a buffer of its own, so that no port drives
# logic directly.
buffer_ports

# Limits and the scan_en tree
# scan_en is held at 0 by case analysis in the functional mode, so repair
# buffers it only when asked to. The tree serves the shift mode.
estimate_parasitics -placement
repair_design -case_ports

# Legal sites
# A tie cell beside some cells breaks npc.2, so it gets a free site either side.
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement

# SRAM pin registers stay beside their pins
# Global placement put them there. They are locked while the placement is
# improved, which would otherwise draw them towards their other loads.
set block [ord::get_db_block]
set registers [[$block findGroup sram_pin_registers] getInsts]
foreach inst $registers {
    $inst setPlacementStatus LOCKED
}
improve_placement
optimize_mirroring

# The improvement stretches some nets past their slew limit, so repair and
# legalize once more behind it.
estimate_parasitics -placement
repair_design -case_ports

# Setup repair
# The eta index is a ripple subtraction in the input stage whose result runs
# to the address registers at the far SRAM faces. Synthesis saw none of that
# wire, so these few paths are repaired here.
source flow/setup_repair.tcl
estimate_parasitics -placement
repair_failing_setup
detailed_placement
foreach inst $registers {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Results at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Placed cells without taps, and the head of the scan_en tree
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr cells
    }
}
puts "placed cells $cells"
set scan_en [[$block findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_en getITerms]] pins"

write_db $results/5_3_dplace.odb
write_def $results/5_3_dplace.def
write_verilog $results/5_3_dplace.v
