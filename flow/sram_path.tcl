# SRAM read path margin at the slow corner, an estimate on the typical SRAM view
read_lef $::env(LAYOUT_TECH_LEF)
read_lef $::env(LAYOUT_CELL_LEF)
read_lef $::env(SRAM_LEF_RUN)
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_def $::env(RESULTS)/final.def
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# From each SRAM's clock to the data registers
set srams [get_cells -hierarchical -filter "ref_name == sky130_sram_1kbyte_1rw1r_32x256_8"]
report_checks -path_delay max -from $srams -group_path_count 3 -format end -digits 3
report_checks -path_delay max -from $srams -format full_clock_expanded -digits 3
