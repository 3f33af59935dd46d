# Mapping of an ECO patch's gates onto the spare kinds

# Words: liberty FILE in FILE out FILE cells "CELL.." sdc FILE
array set option $argv

read_liberty $option(liberty)
set_design_rules -rebuild cells
read_rtl $option(in)
link_design patch_logic

# Every cell but the spare kinds is barred
set_dont_use *
unset_dont_use $option(cells)
set_port_buffer -none
read_sdc $option(sdc)

synthesize
write_verilog -noattr $option(out)
report_cell_usage
