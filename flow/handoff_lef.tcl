# Abstract and netlists of the routed block for integration

read_db $::env(RESULTS)/final.odb
set views $::env(VIEWS)
set design $::env(DESIGN)

# Abstract
# Every layer that the block uses is blocked over the whole die, met5 too,
# because the straps cover it. The chip's grid joins the block at the met5
# supply pins on the west and east edges.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Netlists, without and with the supply connections
write_verilog $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v
