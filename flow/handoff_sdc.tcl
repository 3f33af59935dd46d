# Functional constraints of the routed block, evaluated for integration

read_db $::env(RESULTS)/final.odb
read_liberty $::env(SLOW_LIB)
read_liberty $::env(SRAM_LIB_RUN)

# The port budgets refer to the mean clock arrival, which the constraints find
# on the extracted tree, so the slow corner's parasitics come first.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

write_sdc -digits 4 $::env(VIEWS_WORK)/func_evaluated.sdc
