# Verilog netlist of a placed or routed DEF, for gate-level simulation

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Taps, fill and decaps carry no logic, and the simulation models of some of
# them have no ports at all.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
