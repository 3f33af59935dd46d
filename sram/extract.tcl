# The SRAM macro's layout, extracted flat with capacitance by Magic from the
# kit's GDS (read only): the macro is flattened into one cell and extracted with
# area, perimeter and coupling capacitance, every capacitance kept (no
# threshold); sram/models.py wraps the devices with the ports of the kit's
# netlist. This netlist does not read in simulation (run r27): the bit cells'
# transistors come out with 0.08 um channels where the kit's netlist draws
# 0.15 um, and with diffusions merged across cells, so the views are
# characterized on the kit's own netlist instead (Tatoosh-RMAP specification,
# section SRAM views). The target stays to show that.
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
