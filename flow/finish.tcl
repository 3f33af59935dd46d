# Fill cells of the routed rmap

set results $::env(RESULTS)
read_db $results/9_balance.odb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/10_final.odb
write_def $results/10_final.def
