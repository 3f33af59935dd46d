# The SRAM macro's Liberty views, characterized at the block's three corners,
# judged against fresh ngspice runs of the same netlist
kind = "models"
kit = "sky130hd"
name = "sram"
# one transient of the whole macro takes minutes
patience = 8

[[corner]]
name = "ss_100C_1v60"
process = "ss"
vdd = 1.6
temp = 100
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
process = "tt"
vdd = 1.8
temp = 25
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
process = "ff"
vdd = 1.95
temp = -40
lib = ["sram/views/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"]

[library]
cells = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
# The kit's layout, extracted flat with capacitance (sram/extract.tcl), with
# each transistor written against model cards shared by its geometry
# (sram/models.py), which is the netlist that the characterizer simulates
# (Tatoosh-RMAP specification, section SRAM views).
netlist = "build/sram/{corner}/shared.spice"

[models]
# Each constraint is one figure for its whole table and bus: the first offset
# of a sweep at which every bit passed, plus the sweep's step, taken at the
# table's worst slews; a single bit's edge may lie closer. The pulse widths are
# those that every characterization run used, not the shortest that works.
differs = { setup = "one figure per bus and table, the worst of a sweep plus its step", hold = "one figure per bus and table, the worst of a sweep plus its step", pulse = "the half period of the block's clock, at which every run worked; the shortest pulse was not searched" }

[[rebuilt]]
committed = "sram/views/*.lib"
built = "build/sram/views/*.lib"
