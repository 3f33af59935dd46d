# The SRAM macro's layout, extracted flat with capacitance for
# characterization. Magic reads the kit's GDS (read only), flattens the macro
# into one cell, and extracts it with area, perimeter and coupling capacitance,
# every capacitance kept (no threshold). Flat, every transistor's substrate and
# well are the supply nets that their taps reach; extracted cell by cell, the
# leaf cells' wells and diffusions of the macro were left unconnected. ext2spice
# writes the devices without a subcircuit around them, and sram/models.py wraps
# them with the ports of the kit's netlist.
# Run from the output folder: magic -dnull -noconsole -rcfile RC extract.tcl
gds readonly true
gds read $::env(SRAM_GDS)
load $::env(SRAM_CELL)
select top cell
flatten sram_flat
load sram_flat
select top cell
extract no all
extract do capacitance
extract do coupling
extract all
ext2spice cthresh 0
ext2spice -o $::env(SRAM_NETLIST)
quit -noprompt
