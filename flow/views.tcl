# Slow-corner timing views and wire estimates

read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)
read_sdc $::env(FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Signal wires stay on met1 to met4 and are mostly met2 and met3.
set_wire_rc -signal -layers {met2 met3}
